// Input record decoder
//
// Every record is taken into a head register and classified there. LEVEL
// records go to the level table, the page markers and edges go on to the edge
// stepper. A PAGE_START waits for the core to go idle, and after the level
// writes of a page nothing is passed on until every write has been acknowledged.
// We follow the page order (levels, then GROUP 0 to H-1 each with its edges)
// and drop every record out of its place with a format error.
module feg_decoder
  import feg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // records from the input FIFO
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,

  // edges and markers to the stepper
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_kind,
  output logic [63:0] cmd_data,

  // level writes to the crossbar
  output logic        lw_valid,
  input  logic        lw_ready,
  output logic [9:0]  lw_level,
  output logic [31:0] lw_data,
  input  logic        lw_ack,

  input  logic        core_idle,
  input  logic        abort,
  output logic        level_cache_clear,
  output logic        format_error,
  output logic        idle
);

  // head record
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_done;

  // page tracking
  logic        dropping;
  logic        in_page;
  logic        level_phase;
  logic [10:0] writes_pending;

  // group order
  logic [11:0] group_next;
  logic [11:0] group_final;
  logic        groups_done;
  logic        misplaced;

  // record classes
  logic [5:0] head_kind;
  logic       is_edge;
  logic       is_page_start;
  logic       is_level;
  logic       is_group;
  logic       is_page_end;
  logic       is_bad;

  always_comb begin
    head_kind = head_data[63:58];
    is_edge = head_data[63:62] == 2'b11;
    is_page_start = head_kind == 6'b000001;
    is_level = head_kind == 6'b000010;
    is_group = head_kind == 6'b000011;
    is_page_end = head_kind == 6'b000100;
    is_bad = !(is_edge || is_page_start || is_level || is_group || is_page_end);
    misplaced = (is_edge && level_phase) || (is_group && (groups_done || head_data[11:0] != group_next));
  end

  // head actions
  logic cmd_free;
  logic lw_free;
  logic writes_settled;
  logic pass_on;
  logic start_page;
  logic write_level;
  logic drop_silent;
  logic drop_error;

  always_comb begin
    cmd_free = !cmd_valid || cmd_ready;
    lw_free = !lw_valid || lw_ready;
    writes_settled = !lw_valid && writes_pending == '0;

    start_page = 1'b0;
    write_level = 1'b0;
    pass_on = 1'b0;
    drop_silent = 1'b0;
    drop_error = 1'b0;

    if (head_valid) begin
      if (dropping && !is_page_start) begin
        drop_silent = 1'b1;
      end else if (is_bad) begin
        drop_error = 1'b1;
      end else if (is_page_start) begin
        start_page = !cmd_valid && writes_settled && core_idle && !abort;
      end else if (is_level) begin
        if (level_phase) begin
          write_level = lw_free;
        end else begin
          drop_error = 1'b1;
        end
      end else if (!in_page || misplaced) begin
        drop_error = 1'b1;
      end else begin
        pass_on = cmd_free && writes_settled;
      end
    end

    head_done = start_page || write_level || pass_on || drop_silent || drop_error;
    rec_ready = !head_valid || head_done;
  end

  // head register
  // An abort leaves the head alone, so a PAGE_START held here or taken from the
  // FIFO in the abort cycle still starts its page. Any other record is dropped
  // once dropping is set.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (rec_ready) begin
      head_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid && rec_ready) begin
      head_data <= rec_data;
    end
  end

  // page state
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      in_page <= 1'b0;
      level_phase <= 1'b0;
    end else if (abort) begin
      dropping <= 1'b1;
      in_page <= 1'b0;
      level_phase <= 1'b0;
    end else if (start_page) begin
      dropping <= 1'b0;
      in_page <= 1'b1;
      level_phase <= 1'b1;
    end else if (pass_on) begin
      level_phase <= 1'b0;
      if (is_page_end) begin
        in_page <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_page) begin
      group_next <= '0;
      group_final <= head_data[25:14] - 12'd1;
      groups_done <= 1'b0;
    end else if (pass_on && is_group) begin
      group_next <= group_next + 12'd1;
      groups_done <= group_next == group_final;
    end
  end

  // stepper command register
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      cmd_valid <= 1'b0;
    end else if (start_page || pass_on) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_page || pass_on) begin
      cmd_data <= head_data;
      if (is_page_start) begin
        cmd_kind <= CMD_PAGE_START;
      end else if (is_group) begin
        cmd_kind <= CMD_GROUP;
      end else if (is_page_end) begin
        cmd_kind <= CMD_PAGE_END;
      end else begin
        cmd_kind <= CMD_EDGE;
      end
    end
  end

  // level write register
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      lw_valid <= 1'b0;
    end else if (write_level) begin
      lw_valid <= 1'b1;
    end else if (lw_ready) begin
      lw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_level) begin
      lw_level <= head_data[41:32];
      lw_data <= {9'b0, head_data[22:0]};
    end
  end

  // Acknowledges of writes that were cut off by an abort may still arrive, so
  // the count stops at zero instead of wrapping.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      writes_pending <= '0;
    end else if (lw_valid && lw_ready && !lw_ack) begin
      writes_pending <= writes_pending + 11'd1;
    end else if (lw_ack && !(lw_valid && lw_ready) && writes_pending != '0) begin
      writes_pending <= writes_pending - 11'd1;
    end
  end

  // pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      level_cache_clear <= 1'b0;
      format_error <= 1'b0;
    end else begin
      level_cache_clear <= start_page;
      format_error <= drop_error && !abort;
    end
  end

  assign idle = !head_valid && !cmd_valid && writes_settled;

endmodule
