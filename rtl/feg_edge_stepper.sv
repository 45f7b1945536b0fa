// Edge stepper
//
// Each pass reads edge list A, sends every entry's crossings in the group's
// four rows to the lanes, and writes the stepped entries, merged with the next
// group's new edges, through a sort window to list B. Four shadow windows apply
// the lane window rule to the written order and mark the next group unsorted
// when a lane would see a crossing below one it has already released. An
// unsorted group is run one row at a time from lists that sort passes have put
// in exact order. Shallow edges move too far in a group for any window, so up
// to SIDE_EDGES of them leave the list for a side store. A side entry is put
// into the shadows' stream by key, and the list position it took there is kept,
// so the next group reads it back into the crossing stream at that position.
//
// List entry: level [63:54], direction [53], j [52:51], rows left [50:40],
// slope [39:24], xg [23:0] (signed 16.8).
module feg_edge_stepper
  import feg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // edges and markers from the decoder
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_kind,
  input  logic [63:0] cmd_data,

  // crossings to the four lanes, lane 0 in the low slice
  output logic [3:0]       cx_valid,
  input  logic [3:0]       cx_ready,
  output logic [3:0]       cx_row_end,
  output logic [3:0]       cx_band_last,
  output logic [3:0]       cx_page_last,
  output logic [4*14-1:0]  cx_xl,
  output logic [4*14-1:0]  cx_xr,
  output logic [4*10-1:0]  cx_level,
  output logic [3:0]       cx_dir,

  output logic [13:0] page_width,

  // edge list SRAMs; read data arrives the cycle after the access
  output logic [1:0]       el_cs,
  output logic [1:0]       el_we,
  output logic [2*9-1:0]   el_addr,
  output logic [2*64-1:0]  el_wdata,
  input  logic [2*64-1:0]  el_rdata,

  output logic        slow_group,
  output logic        list_overflow,
  output logic        idle
);

  localparam int FIFO_DEPTH = 11;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int WINDOW = SORT_WINDOW;
  localparam int SHADOW = SORT_WINDOW - 1;
  localparam int LIST_SIZE = 512;
  localparam int CROSSING_BITS = 42;
  localparam int SIDE = SIDE_EDGES;
  localparam int SIDE_BITS = (SIDE > 1) ? $clog2(SIDE) : 1;
  localparam int SETTLE_BITS = $clog2(SIDE + 2);
  localparam logic signed [15:0] SHALLOW_UP = 16'(SHALLOW_SLOPE);
  localparam logic signed [15:0] SHALLOW_DOWN = -16'(SHALLOW_SLOPE);

  function automatic logic is_shallow(input logic [15:0] slope);
    return $signed(slope) >= SHALLOW_UP || $signed(slope) <= SHALLOW_DOWN;
  endfunction

  // A falling shallow edge is keyed by its x at the bottom of row 3, where it
  // is leftmost, so its crossings never reach a lane late.
  function automatic logic [23:0] list_key(input logic [23:0] xg, input logic [15:0] slope);
    logic [23:0] key;
    key = xg;
    if ($signed(slope) <= SHALLOW_DOWN) begin
      key = xg + {{6{slope[15]}}, slope, 2'b00};
    end
    return key;
  endfunction

  // clamp a pixel index to the page
  function automatic logic [13:0] clamp_x(input logic signed [17:0] value, input logic [13:0] limit);
    logic [13:0] result;
    if (value < 0) begin
      result = '0;
    end else if (value > $signed({4'b0, limit})) begin
      result = limit;
    end else begin
      result = value[13:0];
    end
    return result;
  endfunction

  //--------------------------------------------------------------------------
  // Control state

  typedef enum logic [1:0] {
    S_IDLE,
    S_PASS,
    S_TAIL,
    S_STALL
  } state_t;

  typedef enum logic [1:0] {
    N_GROUP,
    N_EDGES,
    N_DONE
  } new_state_t;

  state_t      state;
  new_state_t  new_state;

  // page
  logic [13:0] width_max;
  logic [11:0] page_groups;
  logic [7:0]  band_groups;
  logic [11:0] group;
  logic [7:0]  band_position;
  logic        band_last_flag;
  logic        page_last_flag;

  // pass settings
  logic        pass_read;
  logic        pass_step;
  logic        pass_write;
  logic        pass_take;
  logic        pass_first;
  logic [3:0]  pass_send;
  logic [1:0]  pass_row;

  // unsorted path
  logic        slow;
  logic        sorted;
  logic [1:0]  sort_row;

  // lists
  logic        list_a;
  logic [9:0]  count_a;
  logic [9:0]  count_b;
  logic [9:0]  read_addr;

  //--------------------------------------------------------------------------
  // Read pipeline registers

  logic        request_valid;
  logic [9:0]  request_addr;
  logic        sram_valid;
  logic [9:0]  sram_addr;
  logic        r0_valid;
  logic [9:0]  r0_addr;
  logic [63:0] r0_data0;
  logic [63:0] r0_data1;

  logic        r1_valid;
  logic [63:0] r1_entry;
  logic [3:0]  r1_active;
  logic        r1_keep;
  logic [23:0] r1_next_key;
  logic [13:0] r1_xl [4];
  logic [13:0] r1_xr [4];

  // lane FIFOs
  logic [CROSSING_BITS-1:0] lane_mem [4][FIFO_DEPTH];
  logic [POINTER_BITS-1:0] lane_write_ptr [4];
  logic [POINTER_BITS-1:0] lane_read_ptr [4];
  logic [POINTER_BITS:0]   lane_count [4];
  logic [3:0]  lane_push;
  logic [3:0]  lane_pop;
  logic [CROSSING_BITS-1:0] lane_push_data [4];
  logic [3:0]  row_end_pending;
  logic [3:0]  row_end_push;

  // new edge register
  logic        new_valid;
  logic [63:0] new_entry;
  logic [23:0] new_key;
  logic        take_edge;
  logic        take_group;

  // merge register
  logic        merge_valid;
  logic [63:0] merge_entry;
  logic [23:0] merge_key;

  // sort window: slot numbers in key order, entries and sort keys by slot
  logic [2:0]  window_slot [WINDOW];
  logic [63:0] window_entry [WINDOW];
  logic [23:0] window_key [WINDOW];
  logic [SIDE-1:0] window_above [WINDOW];
  logic [WINDOW-1:0] window_shallow;
  logic [4:0]  window_count;
  logic [2:0]  head_slot;
  logic [23:0] head_key;
  logic        pass_start;

  // write register and sort check
  logic        write_valid;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [23:0] last_key;
  logic        key_seen;
  logic        pass_clean;

  // shadow pipeline
  logic        w1_valid;
  logic [3:0]  w1_active;
  logic [13:0] w1_xl [4];

  // shadow windows
  logic [13:0] shadow_key [4][SHADOW];
  logic [3:0]  shadow_count [4];
  logic [13:0] shadow_released [4];
  logic        violation;

  // side store: entries, their place in the list read now and in the next
  // group, and what the settle cycles load from stage 1
  logic [63:0]          side_entry [SIDE];
  logic [SIDE-1:0]      side_valid;
  logic [SIDE-1:0]      side_fresh;
  logic [SIDE-1:0]      side_issued;
  logic [SIDE-1:0]      side_fed;
  logic [SIDE-1:0]      side_ending;
  logic [9:0]           side_position [SIDE];
  logic [SIDE_BITS-1:0] side_rank [SIDE];
  logic [9:0]           side_next_position [SIDE];
  logic [SIDE_BITS-1:0] side_next_rank [SIDE];
  logic [23:0]          side_step_xg [SIDE];
  logic [10:0]          side_step_rows [SIDE];
  logic [23:0]          side_feed_key [SIDE];
  logic [SIDE-1:0]      side_feed_after [SIDE];
  logic [SIDE_BITS-1:0] feed_sequence;
  logic [SETTLE_BITS-1:0] settle_count;
  logic                 settle;
  logic                 settle_load;
  logic [SIDE_BITS-1:0] settle_slot;
  logic                 side_waiting;
  logic                 side_due;
  logic [SIDE_BITS-1:0] side_pick;
  logic                 issue_side;
  logic                 issue_list;
  logic [SIDE-1:0]      feed_pending;
  logic [SIDE-1:0]      feed_due;
  logic [SIDE_BITS-1:0] feed_pick;
  logic                 feed_want;
  logic                 head_diverts;
  logic                 feed_valid;
  logic                 divert;
  logic [SIDE_BITS-1:0] side_free;
  logic                 window_insert_raw;
  logic                 window_release_raw;

  // side entries in the read pipeline
  logic                 request_side;
  logic [SIDE_BITS-1:0] request_slot;
  logic                 sram_side;
  logic [SIDE_BITS-1:0] sram_slot;
  logic                 r0_side;
  logic [SIDE_BITS-1:0] r0_slot;

  //--------------------------------------------------------------------------
  // Crossings of the entry in R1

  logic [13:0] cross_xl [4];
  logic [13:0] cross_xr [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cross_xl[k] = r1_xl[k];
      cross_xr[k] = r1_xr[k];
    end
  end

  //--------------------------------------------------------------------------
  // Pass progress

  logic        lanes_ok;
  logic        advance;
  logic        issue;
  logic        read_drained;
  logic        n_done;
  logic        sources_done;
  logic        write_drained;
  logic        pass_done;
  logic        a_avail;
  logic [23:0] a_key;
  logic        pick_a;
  logic        pick_n;
  logic        window_insert;
  logic        window_release;
  logic        overflow_now;
  logic [9:0]  rewind_addr;

  // A full lane FIFO still takes a push in a cycle when its head is taken.
  // cx_ready comes from a lane register, so it is early enough for advance.
  always_comb begin
    lanes_ok = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (r1_active[k] && pass_send[k] && lane_count[k] == (POINTER_BITS + 1)'(FIFO_DEPTH) && !cx_ready[k]) begin
        lanes_ok = 1'b0;
      end
    end

    read_drained = (!pass_read || read_addr == count_a) && !side_waiting && !settle && !request_valid && !sram_valid && !r0_valid && !r1_valid;
    n_done = !pass_take || (new_state == N_DONE && !new_valid);
    sources_done = read_drained && n_done && !merge_valid;
    write_drained = !write_valid && !feed_valid && !w1_valid;
    pass_done = state == S_PASS && sources_done && window_count == '0 && write_drained && row_end_pending == '0 && feed_pending == '0;
  end

  // merge of stepped entries and new edges, ties to the stepped entry
  always_comb begin
    a_avail = r1_valid && r1_keep && lanes_ok;
    a_key = pass_step ? r1_next_key : {10'b0, cross_xl[pass_row]};
    pick_a = 1'b0;
    pick_n = 1'b0;
    if (state == S_PASS && !feed_want) begin
      if (a_avail && new_valid) begin
        pick_a = !($signed(new_key) < $signed(a_key));
        pick_n = !pick_a;
      end else if (a_avail) begin
        pick_a = n_done;
      end else if (new_valid) begin
        pick_n = read_drained;
      end
    end

    advance = state == S_PASS && !feed_want && (!r1_valid || (lanes_ok && (!r1_keep || pick_a)));
    issue_side = advance && pass_read && side_due;
    issue_list = advance && pass_read && !side_due && read_addr != count_a;
    issue = issue_side || issue_list;

    // oldest read still in flight
    if (r0_valid) begin
      rewind_addr = r0_addr;
    end else if (sram_valid) begin
      rewind_addr = sram_addr;
    end else if (request_valid) begin
      rewind_addr = request_addr;
    end else begin
      rewind_addr = read_addr;
    end
  end

  // decoder commands
  always_comb begin
    take_group = 1'b0;
    take_edge = 1'b0;
    cmd_ready = 1'b0;
    case (state)
      S_IDLE: begin
        cmd_ready = 1'b1;
      end
      S_PASS: begin
        take_group = pass_take && new_state == N_GROUP && cmd_valid && cmd_kind == CMD_GROUP;
        take_edge = pass_take && new_state == N_EDGES && cmd_valid && cmd_kind == CMD_EDGE && (!new_valid || pick_n);
        cmd_ready = take_group || take_edge;
      end
      S_TAIL: begin
        cmd_ready = 1'b1;
      end
      default: begin
        cmd_ready = 1'b0;
      end
    endcase
  end

  //--------------------------------------------------------------------------
  // Pass sequencing

  logic        next_slow;
  logic        next_sorted;
  logic [1:0]  next_row;
  logic [11:0] next_group;
  logic        next_last;
  logic [7:0]  next_position;

  always_comb begin
    next_group = group;
    next_slow = slow;
    next_sorted = sorted;
    next_row = sort_row;
    if (pass_step) begin
      if (!pass_first) begin
        next_group = group + 12'd1;
      end
      next_slow = violation;
      next_sorted = 1'b0;
      next_row = 2'd0;
    end else begin
      next_sorted = pass_clean;
      next_row = pass_row;
    end
    next_last = next_group == page_groups - 12'd1;
    next_position = (band_position == band_groups - 8'd1) ? 8'd0 : band_position + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      new_state <= N_DONE;
      slow_group <= 1'b0;
      list_overflow <= 1'b0;
      list_a <= 1'b0;
      count_a <= '0;
      pass_read <= 1'b0;
      pass_step <= 1'b0;
      pass_write <= 1'b0;
      pass_take <= 1'b0;
      pass_first <= 1'b0;
      pass_send <= '0;
      pass_row <= '0;
      slow <= 1'b0;
      sorted <= 1'b0;
      sort_row <= '0;
      group <= '0;
      band_position <= '0;
      band_last_flag <= 1'b0;
      page_last_flag <= 1'b0;
      page_width <= '0;
      width_max <= '0;
      page_groups <= '0;
      band_groups <= '0;
    end else begin
      slow_group <= 1'b0;
      list_overflow <= 1'b0;

      // new edge intake
      if (take_group) begin
        new_state <= N_EDGES;
      end else if (state == S_PASS && new_state == N_GROUP && cmd_valid) begin
        new_state <= (cmd_kind == CMD_EDGE) ? N_EDGES : N_DONE;
      end else if (state == S_PASS && new_state == N_EDGES && cmd_valid && cmd_kind != CMD_EDGE) begin
        new_state <= N_DONE;
      end

      case (state)
        S_IDLE: begin
          if (cmd_valid && cmd_kind == CMD_PAGE_START) begin
            state <= S_PASS;
            page_width <= cmd_data[13:0];
            width_max <= cmd_data[13:0] - 14'd1;
            page_groups <= cmd_data[25:14];
            band_groups <= cmd_data[33:26];
            group <= '0;
            band_position <= '0;
            band_last_flag <= cmd_data[33:26] == 8'd1 || cmd_data[25:14] == 12'd1;
            page_last_flag <= cmd_data[25:14] == 12'd1;
            slow <= 1'b0;
            pass_first <= 1'b1;
            pass_read <= 1'b0;
            pass_step <= 1'b1;
            pass_write <= 1'b1;
            pass_take <= 1'b1;
            pass_send <= '0;
            new_state <= N_GROUP;
          end
        end

        S_PASS: begin
          if (overflow_now) begin
            state <= S_STALL;
            list_overflow <= 1'b1;
          end else if (pass_done) begin
            if (pass_step && !pass_write) begin
              state <= S_TAIL;
            end else begin
              list_a <= !list_a;
              count_a <= count_b;
              group <= next_group;
              slow <= next_slow;
              sorted <= next_sorted;
              sort_row <= next_row;
              pass_first <= 1'b0;
              if (pass_step) begin
                slow_group <= violation;
                if (!pass_first) begin
                  band_position <= next_position;
                  band_last_flag <= next_position == band_groups - 8'd1 || next_last;
                  page_last_flag <= next_last;
                end
              end

              // next pass
              pass_read <= 1'b1;
              if (!next_slow || (next_sorted && next_row == 2'd3)) begin
                pass_step <= 1'b1;
                pass_write <= !next_last;
                pass_take <= !next_last;
                pass_send <= next_slow ? 4'b1000 : 4'b1111;
                new_state <= next_last ? N_DONE : N_GROUP;
              end else if (next_sorted) begin
                pass_step <= 1'b0;
                pass_write <= 1'b1;
                pass_take <= 1'b0;
                pass_send <= 4'b0001 << next_row;
                pass_row <= next_row + 2'd1;
                new_state <= N_DONE;
              end else begin
                pass_step <= 1'b0;
                pass_write <= 1'b1;
                pass_take <= 1'b0;
                pass_send <= '0;
                pass_row <= next_row;
                new_state <= N_DONE;
              end
            end
          end
        end

        S_TAIL: begin
          if (cmd_valid && cmd_kind == CMD_PAGE_END) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_STALL;
        end
      endcase
    end
  end

  // per-pass counters

  assign pass_start = (state == S_IDLE && cmd_valid && cmd_kind == CMD_PAGE_START) || (pass_done && !(pass_step && !pass_write) && !overflow_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr <= '0;
      count_b <= '0;
      row_end_pending <= '0;
    end else if (pass_start) begin
      read_addr <= '0;
      count_b <= '0;
      if (state == S_IDLE) begin
        row_end_pending <= '0;
      end else if (!next_slow) begin
        row_end_pending <= 4'b1111;
      end else if (next_sorted) begin
        row_end_pending <= 4'b0001 << next_row;
      end else begin
        row_end_pending <= '0;
      end
    end else begin
      if (issue_list) begin
        read_addr <= read_addr + 10'd1;
      end else if (!advance) begin
        read_addr <= rewind_addr;
      end
      if (window_release && !overflow_now && !divert) begin
        count_b <= count_b + 10'd1;
      end
      row_end_pending <= row_end_pending & ~row_end_push;
    end
  end

  //--------------------------------------------------------------------------
  // Read pipeline
  //
  // A read that cannot move on is dropped with every younger one, and the
  // address goes back to the oldest of them. The list is not written during
  // the pass, so reading it again is safe. A side entry goes down the same
  // pipeline in place of a read, just ahead of the list entry at its
  // position, and is issued again if it is dropped.

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      sram_valid <= 1'b0;
      r0_valid <= 1'b0;
      request_side <= 1'b0;
      sram_side <= 1'b0;
      r0_side <= 1'b0;
    end else begin
      request_valid <= issue;
      sram_valid <= request_valid && advance;
      r0_valid <= sram_valid && advance;
      request_side <= issue_side;
      sram_side <= request_side;
      r0_side <= sram_side;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_addr <= read_addr;
      request_slot <= side_pick;
    end
    sram_addr <= request_addr;
    sram_slot <= request_slot;
    r0_addr <= sram_addr;
    r0_slot <= sram_slot;
  end

  // SRAM read data is captured on every cycle with no logic in front
  always_ff @(posedge clk) begin
    r0_data0 <= el_rdata[63:0];
    r0_data1 <= el_rdata[127:64];
  end

  // stage 1: step and cross the four rows of a list entry or a side entry
  // With x(m) = xg + m * slope, row k runs from x(k) to x(k+1), so the low
  // end is x(k+1) for a falling edge and x(k) otherwise, and the high end is
  // the other one. A flat edge on a pixel boundary is the one case where the
  // high end minus one falls left of xl, and xr is then xl.
  logic [63:0] s1_entry;
  logic signed [25:0] s1_xg;
  logic signed [25:0] s1_slope;
  logic signed [25:0] s1_x [5];
  logic signed [25:0] s1_x_before [5];
  logic        s1_falling;
  logic        s1_flat;
  logic [10:0] s1_rows;
  logic [1:0]  s1_j;
  logic [2:0]  s1_skip;
  logic [10:0] s1_next_rows;
  logic [13:0] s1_xl [4];
  logic [13:0] s1_xr [4];
  logic signed [25:0] s1_x_eight;
  logic        s1_falling_shallow;

  always_comb begin
    if (settle_load) begin
      s1_entry = side_entry[settle_slot];
    end else if (r0_side) begin
      s1_entry = side_entry[r0_slot];
    end else begin
      s1_entry = list_a ? r0_data1 : r0_data0;
    end
    s1_xg = 26'($signed(s1_entry[23:0]));
    s1_slope = 26'($signed(s1_entry[39:24]));
    s1_rows = s1_entry[50:40];
    s1_j = s1_entry[52:51];
    s1_skip = 3'd4 - {1'b0, s1_j};
    s1_next_rows = s1_rows - {8'b0, s1_skip};
    s1_falling = s1_entry[39];
    s1_flat = s1_entry[39:24] == '0 && s1_entry[7:0] == '0;
    s1_falling_shallow = $signed(s1_entry[39:24]) <= SHALLOW_DOWN;
    s1_x_eight = s1_xg + 26'sd8 * s1_slope;

    for (int m = 0; m < 5; m++) begin
      s1_x[m] = s1_xg + 26'(m) * s1_slope;
      s1_x_before[m] = s1_xg + 26'(m) * s1_slope - 26'sd1;
    end
    for (int k = 0; k < 4; k++) begin
      s1_xl[k] = clamp_x(s1_falling ? s1_x[k + 1][25:8] : s1_x[k][25:8], width_max);
      s1_xr[k] = clamp_x(s1_falling ? s1_x_before[k][25:8] : s1_x_before[k + 1][25:8], width_max);
      if (s1_flat) begin
        s1_xr[k] = s1_xl[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= r0_valid;
    end
  end

  // A side entry stays in the side store after a step pass, and joins the
  // list in the first pass of a slow group.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (pass_step) begin
        r1_entry <= {s1_entry[63:53], 2'b00, s1_next_rows, s1_entry[39:24], s1_x[4][23:0]};
        r1_keep <= pass_write && s1_rows > {8'b0, s1_skip} && !r0_side;
        r1_next_key <= s1_falling_shallow ? s1_x_eight[23:0] : s1_x[4][23:0];
      end else begin
        r1_entry <= s1_entry;
        r1_keep <= pass_write;
      end
      for (int k = 0; k < 4; k++) begin
        r1_active[k] <= (2'(k) >= s1_j) && ({9'b0, 2'(k) - s1_j} < s1_rows);
        r1_xl[k] <= s1_xl[k];
        r1_xr[k] <= s1_xr[k];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Side store
  //
  // The first cycles of every pass load each side entry through stage 1 while
  // the read pipeline is still empty, and keep its step and the key of its
  // next group. A step pass sends every side entry of the group just ahead of
  // the list entry at its position, feeds the stepped entry to the shadows
  // just ahead of the first released entry with a larger key, and keeps the
  // list position it took there for the next group. Entries sharing a
  // position go in the order they were fed.

  always_comb begin
    settle = settle_count != '0;
    settle_load = settle_count > SETTLE_BITS'(1);
    settle_slot = SIDE_BITS'(SIDE + 1 - int'(settle_count));

    side_free = '0;
    for (int i = SIDE - 1; i >= 0; i--) begin
      if (!side_valid[i]) begin
        side_free = SIDE_BITS'(i);
      end
    end

    // side entry to issue next, the lowest rank among those due
    side_waiting = 1'b0;
    side_due = 1'b0;
    side_pick = '0;
    for (int i = 0; i < SIDE; i++) begin
      if (side_valid[i] && !side_fresh[i] && !side_issued[i]) begin
        side_waiting = 1'b1;
        if (side_position[i] == read_addr && (!side_due || side_rank[i] < side_rank[side_pick])) begin
          side_due = 1'b1;
          side_pick = SIDE_BITS'(i);
        end
      end
    end

    // side entry to feed next, the smallest key among those due
    feed_pick = '0;
    for (int i = 0; i < SIDE; i++) begin
      feed_pending[i] = pass_step && pass_write && side_valid[i] && !side_fresh[i] && !side_fed[i] && !side_ending[i];
      feed_due[i] = feed_pending[i] && (window_count == '0 || window_above[head_slot][i]);
    end
    for (int i = 0; i < SIDE; i++) begin
      if (feed_due[i] && (feed_due & side_feed_after[i]) == '0) begin
        feed_pick = SIDE_BITS'(i);
      end
    end
  end

  logic [63:0] side_next [SIDE];

  always_comb begin
    for (int i = 0; i < SIDE; i++) begin
      side_next[i] = {side_entry[i][63:53], 2'b00, side_step_rows[i], side_entry[i][39:24], side_step_xg[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (pass_start) begin
      settle_count <= SETTLE_BITS'(SIDE + 1);
    end else if (settle) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // settle loads and the feed order
  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE; i++) begin
      if (settle_load && settle_slot == SIDE_BITS'(i)) begin
        side_step_xg[i] <= s1_x[4][23:0];
        side_step_rows[i] <= s1_next_rows;
        side_feed_key[i] <= s1_falling_shallow ? s1_x_eight[23:0] : s1_x[4][23:0];
        side_ending[i] <= s1_rows <= {8'b0, s1_skip};
      end
      if (settle_count == SETTLE_BITS'(1)) begin
        for (int j = 0; j < SIDE; j++) begin
          side_feed_after[i][j] <= $signed(side_feed_key[j]) < $signed(side_feed_key[i]) || (side_feed_key[j] == side_feed_key[i] && j < i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state == S_IDLE && cmd_valid && cmd_kind == CMD_PAGE_START)) begin
      side_valid <= '0;
      side_fresh <= '0;
    end else begin
      if (pass_done && pass_step) begin
        side_valid <= side_valid & (side_fresh | ~side_ending);
        side_fresh <= '0;
      end else if (pass_done) begin
        side_valid <= '0;
      end
      if (divert) begin
        side_valid[side_free] <= 1'b1;
        side_fresh[side_free] <= 1'b1;
      end
    end
  end

  // A side entry dropped from the read pipeline is issued again.
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      side_issued <= '0;
      side_fed <= '0;
      feed_sequence <= '0;
    end else begin
      for (int i = 0; i < SIDE; i++) begin
        if (issue_side && side_pick == SIDE_BITS'(i)) begin
          side_issued[i] <= 1'b1;
        end else if (!advance && ((request_valid && request_side && request_slot == SIDE_BITS'(i)) || (sram_valid && sram_side && sram_slot == SIDE_BITS'(i)) || (r0_valid && r0_side && r0_slot == SIDE_BITS'(i)))) begin
          side_issued[i] <= 1'b0;
        end
      end
      if (feed_want) begin
        side_fed[feed_pick] <= 1'b1;
      end
      if (feed_want || divert) begin
        feed_sequence <= feed_sequence + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE; i++) begin
      if (divert && side_free == SIDE_BITS'(i)) begin
        side_entry[i] <= window_entry[head_slot];
      end else if (pass_done && pass_step && !side_fresh[i]) begin
        side_entry[i] <= side_next[i];
      end
      if ((divert && side_free == SIDE_BITS'(i)) || (feed_want && feed_pick == SIDE_BITS'(i))) begin
        side_next_position[i] <= count_b;
        side_next_rank[i] <= feed_sequence;
      end
      if (pass_done && pass_step) begin
        side_position[i] <= side_next_position[i];
        side_rank[i] <= side_next_rank[i];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Lane FIFOs

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_push[k] = 1'b0;
      row_end_push[k] = 1'b0;
      lane_push_data[k] = '0;
      if (r1_valid && advance && r1_active[k] && pass_send[k]) begin
        lane_push[k] = 1'b1;
        lane_push_data[k] = {1'b0, 1'b0, 1'b0, cross_xl[k], cross_xr[k], r1_entry[63:54], r1_entry[53]};
      end else if (state == S_PASS && row_end_pending[k] && read_drained && lane_count[k] != (POINTER_BITS + 1)'(FIFO_DEPTH)) begin
        lane_push[k] = 1'b1;
        row_end_push[k] = 1'b1;
        lane_push_data[k] = {1'b1, band_last_flag, page_last_flag, 39'b0};
      end
      lane_pop[k] = cx_valid[k] && cx_ready[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        lane_write_ptr[k] <= '0;
        lane_read_ptr[k] <= '0;
        lane_count[k] <= '0;
      end else begin
        if (lane_push[k]) begin
          lane_write_ptr[k] <= (lane_write_ptr[k] == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : lane_write_ptr[k] + 1'b1;
        end
        if (lane_pop[k]) begin
          lane_read_ptr[k] <= (lane_read_ptr[k] == POINTER_BITS'(FIFO_DEPTH - 1)) ? '0 : lane_read_ptr[k] + 1'b1;
        end
        if (lane_push[k] && !lane_pop[k]) begin
          lane_count[k] <= lane_count[k] + 1'b1;
        end else if (lane_pop[k] && !lane_push[k]) begin
          lane_count[k] <= lane_count[k] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (lane_push[k]) begin
        lane_mem[k][lane_write_ptr[k]] <= lane_push_data[k];
      end
    end
  end

  logic [CROSSING_BITS-1:0] lane_head [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_head[k] = lane_mem[k][lane_read_ptr[k]];
      cx_valid[k] = lane_count[k] != '0;
      cx_row_end[k] = lane_head[k][41];
      cx_band_last[k] = lane_head[k][40];
      cx_page_last[k] = lane_head[k][39];
      cx_xl[k*14 +: 14] = lane_head[k][38:25];
      cx_xr[k*14 +: 14] = lane_head[k][24:11];
      cx_level[k*10 +: 10] = lane_head[k][10:1];
      cx_dir[k] = lane_head[k][0];
    end
  end

  //--------------------------------------------------------------------------
  // New edges: xg is x0 moved back to the group's first row

  logic signed [23:0] command_x0;
  logic signed [23:0] command_slope;
  logic signed [23:0] command_xg;

  always_comb begin
    command_x0 = {2'b00, cmd_data[37:16]};
    command_slope = 24'($signed(cmd_data[15:0]));
    command_xg = command_x0 - (cmd_data[50] ? command_slope <<< 1 : 24'sd0) - (cmd_data[49] ? command_slope : 24'sd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_valid <= 1'b0;
    end else if (take_edge) begin
      new_valid <= 1'b1;
    end else if (pick_n) begin
      new_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_edge) begin
      new_entry <= {cmd_data[61:52], cmd_data[51], cmd_data[50:49], cmd_data[48:38], cmd_data[15:0], command_xg};
      new_key <= list_key(command_xg, cmd_data[15:0]);
    end
  end

  //--------------------------------------------------------------------------
  // Merge register

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= feed_want ? merge_valid : pick_a || pick_n;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_a) begin
      merge_entry <= r1_entry;
      merge_key <= a_key;
    end else if (pick_n) begin
      merge_entry <= new_entry;
      merge_key <= new_key;
    end
  end

  //--------------------------------------------------------------------------
  // Sort window
  //
  // Slot numbers are kept in key order in a shift array, and each slot holds
  // its entry and its sort key: the list key in a step pass, the row xl in a
  // sort pass. A new key goes behind every equal or smaller key, so ties leave
  // in arrival order. When the window is full the head leaves in the same
  // cycle and the new entry takes its slot. Inserts stop once the drain has
  // begun, so while the window fills the free slot is always the count. Each
  // slot also keeps whether its entry is shallow and, for each side entry,
  // whether its key is above that entry's feed key, so the release needs no
  // compare of its own.

  logic [WINDOW-1:0] slot_above;
  logic [WINDOW:0]   window_behind;
  logic [2:0]        window_free_slot;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      slot_above[i] = $signed(window_key[i]) > $signed(merge_key);
    end
    head_slot = window_slot[0];
    head_key = window_key[head_slot];

    window_insert_raw = state == S_PASS && merge_valid;
    window_release_raw = state == S_PASS && window_count != '0 && ((window_insert_raw && window_count == 5'(WINDOW)) || (!window_insert_raw && sources_done));

    // A shallow edge released in order goes to a free side slot instead of
    // list B, and to the shadows as it is. A due feed takes the release's
    // cycle, so the window holds.
    head_diverts = pass_step && pass_write && window_shallow[head_slot] && side_valid != '1 && pass_clean && !(key_seen && $signed(head_key) < $signed(last_key));
    feed_want = feed_due != '0 && (window_release_raw || (window_count == '0 && sources_done));
    divert = window_release_raw && head_diverts && !feed_want;
    window_insert = window_insert_raw && !feed_want;
    window_release = window_release_raw && !feed_want;
    for (int i = 0; i < WINDOW; i++) begin
      window_behind[i] = (5'(i) >= window_count) || slot_above[window_slot[i]];
    end
    window_behind[WINDOW] = 1'b1;
    window_free_slot = (window_count == 5'(WINDOW)) ? head_slot : window_count[2:0];
    overflow_now = window_release && !divert && count_b == 10'(LIST_SIZE);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (window_insert && window_release) begin
        if (!window_behind[i + 1]) begin
          window_slot[i] <= window_slot[(i + 1) % WINDOW];
        end else if (i == 0 || !window_behind[i]) begin
          window_slot[i] <= window_free_slot;
        end
      end else if (window_insert) begin
        if (window_behind[i]) begin
          if (i == 0 || !window_behind[(i + WINDOW - 1) % WINDOW]) begin
            window_slot[i] <= window_free_slot;
          end else begin
            window_slot[i] <= window_slot[(i + WINDOW - 1) % WINDOW];
          end
        end
      end else if (window_release && i < WINDOW - 1) begin
        window_slot[i] <= window_slot[(i + 1) % WINDOW];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (window_insert && window_free_slot == 3'(i)) begin
        window_entry[i] <= merge_entry;
        window_key[i] <= merge_key;
        window_shallow[i] <= is_shallow(merge_entry[39:24]);
        for (int j = 0; j < SIDE; j++) begin
          window_above[i][j] <= $signed(merge_key) > $signed(side_feed_key[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= '0;
    end else if (window_insert && !window_release) begin
      window_count <= window_count + 5'd1;
    end else if (window_release && !window_insert) begin
      window_count <= window_count - 5'd1;
    end
  end

  //--------------------------------------------------------------------------
  // List B write and the sort check

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      write_valid <= window_release && !overflow_now && !divert;
      feed_valid <= feed_want || divert;
    end
  end

  always_ff @(posedge clk) begin
    if (window_release) begin
      write_addr <= count_b[8:0];
      write_data <= window_entry[head_slot];
    end else if (feed_want) begin
      write_data <= side_next[feed_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      pass_clean <= 1'b1;
      key_seen <= 1'b0;
      last_key <= '0;
    end else if (window_release) begin
      key_seen <= 1'b1;
      last_key <= head_key;
      if (key_seen && $signed(head_key) < $signed(last_key)) begin
        pass_clean <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Shadow pipeline: the written entry's crossings in the next group

  logic signed [25:0] t1_xg;
  logic signed [25:0] t1_slope;
  logic signed [25:0] t1_x [5];
  logic [10:0] t1_rows;
  logic [1:0]  t1_j;

  always_comb begin
    t1_xg = 26'($signed(write_data[23:0]));
    t1_slope = 26'($signed(write_data[39:24]));
    t1_rows = write_data[50:40];
    t1_j = write_data[52:51];
    for (int m = 0; m < 5; m++) begin
      t1_x[m] = t1_xg + 26'(m) * t1_slope;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= (write_valid || feed_valid) && pass_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      w1_active[k] <= (2'(k) >= t1_j) && ({9'b0, 2'(k) - t1_j} < t1_rows);
      w1_xl[k] <= clamp_x(write_data[39] ? t1_x[k + 1][25:8] : t1_x[k][25:8], width_max);
    end
  end

  //--------------------------------------------------------------------------
  // Shadow windows
  //
  // Each shadow holds SORT_WINDOW - 1 values. An arriving value makes the
  // window full, so the smaller of it and the head is released at once, the
  // head on a tie. Only arrivals are checked: the drain at the row end
  // releases in order and cannot fail.

  logic [SHADOW:0] shadow_behind [4];
  logic [13:0]     shadow_value [4];
  logic [3:0]      shadow_arrive;
  logic [3:0]      shadow_full;
  logic [3:0]      shadow_pass;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      shadow_value[k] = w1_xl[k];
      shadow_arrive[k] = w1_valid && w1_active[k];
      shadow_full[k] = shadow_count[k] == 4'(SHADOW);
      shadow_pass[k] = shadow_value[k] < shadow_key[k][0];
      for (int i = 0; i < SHADOW; i++) begin
        shadow_behind[k][i] = (4'(i) >= shadow_count[k]) || (shadow_key[k][i] > shadow_value[k]);
      end
      shadow_behind[k][SHADOW] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst || pass_start) begin
        shadow_count[k] <= '0;
        shadow_released[k] <= '0;
      end else if (shadow_arrive[k]) begin
        if (!shadow_full[k]) begin
          shadow_count[k] <= shadow_count[k] + 4'd1;
        end else if (shadow_pass[k]) begin
          shadow_released[k] <= shadow_value[k];
        end else begin
          shadow_released[k] <= shadow_key[k][0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < SHADOW; i++) begin
        if (shadow_arrive[k] && !shadow_full[k]) begin
          if (shadow_behind[k][i]) begin
            if (i == 0 || !shadow_behind[k][(i + SHADOW - 1) % SHADOW]) begin
              shadow_key[k][i] <= shadow_value[k];
            end else begin
              shadow_key[k][i] <= shadow_key[k][(i + SHADOW - 1) % SHADOW];
            end
          end
        end else if (shadow_arrive[k] && !shadow_pass[k]) begin
          if (!shadow_behind[k][i + 1]) begin
            shadow_key[k][i] <= shadow_key[k][(i + 1) % SHADOW];
          end else if (!shadow_behind[k][i]) begin
            shadow_key[k][i] <= shadow_value[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      violation <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (shadow_arrive[k] && shadow_value[k] < shadow_released[k]) begin
          violation <= 1'b1;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // SRAM ports: list A reads, list B writes

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (list_a == 1'(p)) begin
        el_cs[p] = request_valid;
        el_we[p] = 1'b0;
        el_addr[p*9 +: 9] = request_addr;
      end else begin
        el_cs[p] = write_valid;
        el_we[p] = write_valid;
        el_addr[p*9 +: 9] = write_addr;
      end
    end
    el_wdata = {write_data, write_data};
  end

  assign idle = state == S_IDLE && lane_count[0] == '0 && lane_count[1] == '0 && lane_count[2] == '0 && lane_count[3] == '0;

endmodule
