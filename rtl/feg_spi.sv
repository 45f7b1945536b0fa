// SPI register access and the core-side register file.
// The frame logic runs on spi_sclk and is cleared asynchronously while
// spi_cs_n is high or rst is asserted, never in test mode. Requests reach clk
// as toggles, with the address and write data held on the sclk side, and a
// read is captured during the turnaround bits for the data phase to shift out.
// clk answers each request with an acknowledge toggle, which the sclk side
// checks before it sends held data or raises a write, because clk can stop.
module feg_spi
  import feg_pkg::*;
(
  // SPI pins and their clock
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,

  // core clock; rst comes from rst_n alone
  input  logic        clk,
  input  logic        rst,

  output logic        ctrl_core_reset,
  output logic        ctrl_in_reset,
  output logic        ctrl_out_reset,
  output logic        abort,

  input  logic [6:0]  irq_events,
  output logic        irq,

  // access probe
  output logic [3:0]  probe_start,
  output logic [2:0]  probe_bank,
  output logic [9:0]  probe_addr,
  input  logic [3:0]  probe_busy,
  input  logic [3:0]  probe_done,
  input  logic [4*8-1:0]   probe_cycles,
  input  logic [4*64-1:0]  probe_data,

  // counter events
  input  logic [2:0]  crossings_taken,
  input  logic        slow_group,
  input  logic [5:0]  bank_served
);

  localparam logic [31:0] CHIP_ID = 32'hFE60_0001;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h03;
  localparam logic [6:0] ADDR_PROBE = 7'h04;
  localparam logic [6:0] ADDR_PROBE_DATA_LO = 7'h05;
  localparam logic [6:0] ADDR_PROBE_DATA_HI = 7'h06;
  localparam logic [6:0] ADDR_SNAPSHOT = 7'h08;
  localparam logic [6:0] ADDR_SNAP_CROSSINGS = 7'h09;
  localparam logic [6:0] ADDR_SNAP_CYCLES = 7'h0A;
  localparam logic [6:0] ADDR_SNAP_SLOW_GROUPS = 7'h0B;
  localparam logic [6:0] ADDR_CONFIG = 7'h0C;
  localparam logic [6:0] ADDR_SNAP_BANK_0 = 7'h10;
  localparam logic [6:0] ADDR_SNAP_BANK_1 = 7'h11;
  localparam logic [6:0] ADDR_SNAP_BANK_2 = 7'h12;
  localparam logic [6:0] ADDR_SNAP_BANK_3 = 7'h13;
  localparam logic [6:0] ADDR_SNAP_BANK_4 = 7'h14;
  localparam logic [6:0] ADDR_SNAP_BANK_5 = 7'h15;

  // sclk side
  logic        frame_clear;
  logic        link_clear;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [30:0] data_shift;
  logic [31:0] read_shift;
  logic        read_toggle;
  logic        write_toggle;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [31:0] write_data;
  logic [1:0]  ack_at_sclk;
  logic        read_in_step;
  logic        write_in_step;
  logic        read_phase;

  // clk side
  logic        read_toggle_at_core;
  logic        write_toggle_at_core;
  logic [1:0]  ack_toggle;
  logic        read_request;
  logic        write_request;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  logic        write_control;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_probe;
  logic        write_snapshot;
  logic [6:0]  irq_clear;
  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [1:0]  probe_lane;

  logic [2:0]  crossings_event;
  logic        slow_event;
  logic [5:0]  bank_event;
  logic [31:0] crossings_count;
  logic [31:0] cycles_count;
  logic [31:0] slow_count;
  logic [5:0][31:0] bank_count;
  logic [31:0] crossings_snap;
  logic [31:0] cycles_snap;
  logic [31:0] slow_snap;
  logic [5:0][31:0] bank_snap;

  // frame clears
  assign frame_clear = !test_mode && (spi_cs_n || rst);
  assign link_clear = !test_mode && rst;

  // bit counter, stops after the 48th bit
  always_ff @(posedge spi_sclk or posedge frame_clear) begin
    if (frame_clear) begin
      bit_count <= '0;
    end else if (bit_count != 6'd48) begin
      bit_count <= bit_count + 1'b1;
    end
  end

  // command byte and write data
  always_ff @(posedge spi_sclk or posedge frame_clear) begin
    if (frame_clear) begin
      command <= '0;
    end else if (bit_count < 6'd8) begin
      command <= {command[6:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk or posedge frame_clear) begin
    if (frame_clear) begin
      data_shift <= '0;
    end else if (bit_count >= 6'd16 && bit_count < 6'd47) begin
      data_shift <= {data_shift[29:0], spi_mosi};
    end
  end

  // acknowledges from clk, read [0] and write [1]
  feg_sync #(.WIDTH(2)) u_ack_sync (
    .clk (spi_sclk),
    .rst (1'b0),
    .d   (ack_toggle),
    .q   (ack_at_sclk)
  );

  // requests to clk
  // Only rst clears the toggles, because they must stay in step with the
  // clk side across frames.
  always_ff @(posedge spi_sclk or posedge link_clear) begin
    if (link_clear) begin
      read_toggle <= 1'b0;
    end else if (bit_count == 6'd7 && command[6]) begin
      read_toggle <= !read_toggle;
    end
  end

  // A write is dropped while clk has not taken the previous one, which happens
  // only while clk is stopped. Sending it would turn the toggle back, cancel
  // the waiting write and change the held data under clk.
  assign write_in_step = ack_at_sclk[1] == write_toggle;

  always_ff @(posedge spi_sclk or posedge link_clear) begin
    if (link_clear) begin
      write_toggle <= 1'b0;
    end else if (bit_count == 6'd47 && !command[7] && write_in_step) begin
      write_toggle <= !write_toggle;
    end
  end

  always_ff @(posedge spi_sclk) begin
    if (bit_count == 6'd7 && command[6]) begin
      read_address <= {command[5:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_sclk) begin
    if (bit_count == 6'd47 && !command[7] && write_in_step) begin
      write_address <= command[6:0];
      write_data <= {data_shift, spi_mosi};
    end
  end

  // read data out
  // spi_miso comes from a falling-edge flop, half a period ahead of the
  // master's sampling edge. The hold register is sent only if the handshake
  // was in step at the command byte and the acknowledge has since followed
  // this frame's toggle. With clk stopped, the acknowledge equals the toggle
  // again after every second read, and read_hold is then stale.
  always_ff @(posedge spi_sclk or posedge frame_clear) begin
    if (frame_clear) begin
      read_in_step <= 1'b0;
    end else if (bit_count == 6'd7 && command[6]) begin
      read_in_step <= ack_at_sclk[0] == read_toggle;
    end
  end

  always_ff @(posedge spi_sclk or posedge frame_clear) begin
    if (frame_clear) begin
      read_shift <= '0;
    end else if (bit_count == 6'd15) begin
      read_shift <= (command[7] && read_in_step && ack_at_sclk[0] == read_toggle) ? read_hold : 32'd0;
    end else begin
      read_shift <= {read_shift[30:0], 1'b0};
    end
  end

  assign read_phase = command[7] && bit_count >= 6'd16 && bit_count <= 6'd47;

  always_ff @(negedge spi_sclk or posedge frame_clear) begin
    if (frame_clear) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= read_phase && read_shift[31];
    end
  end

  // request synchronizers
  feg_sync u_read_sync (
    .clk (clk),
    .rst (rst),
    .d   (read_toggle),
    .q   (read_toggle_at_core)
  );

  feg_sync u_write_sync (
    .clk (clk),
    .rst (rst),
    .d   (write_toggle),
    .q   (write_toggle_at_core)
  );

  assign read_request = read_toggle_at_core != ack_toggle[0];
  assign write_request = write_toggle_at_core != ack_toggle[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_toggle <= '0;
    end else begin
      ack_toggle <= {write_toggle_at_core, read_toggle_at_core};
    end
  end

  // read capture
  always_comb begin
    read_value = '0;
    case (read_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value = {29'd0, ctrl_out_reset, ctrl_in_reset, ctrl_core_reset};
      ADDR_IRQ_STATUS: read_value = {25'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {25'd0, irq_enable};
      ADDR_PROBE: read_value = {probe_busy[probe_lane], probe_done[probe_lane], 22'd0, probe_cycles[probe_lane*8 +: 8]};
      ADDR_PROBE_DATA_LO: read_value = probe_data[probe_lane*64 +: 32];
      ADDR_PROBE_DATA_HI: read_value = probe_data[probe_lane*64+32 +: 32];
      ADDR_SNAP_CROSSINGS: read_value = crossings_snap;
      ADDR_SNAP_CYCLES: read_value = cycles_snap;
      ADDR_SNAP_SLOW_GROUPS: read_value = slow_snap;
      ADDR_CONFIG: read_value = {16'd0, 8'(SORT_WINDOW), 8'(LEVEL_DEPTH)};
      ADDR_SNAP_BANK_0: read_value = bank_snap[0];
      ADDR_SNAP_BANK_1: read_value = bank_snap[1];
      ADDR_SNAP_BANK_2: read_value = bank_snap[2];
      ADDR_SNAP_BANK_3: read_value = bank_snap[3];
      ADDR_SNAP_BANK_4: read_value = bank_snap[4];
      ADDR_SNAP_BANK_5: read_value = bank_snap[5];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_hold <= read_value;
    end
  end

  // write decode
  assign write_control = write_request && write_address == ADDR_CONTROL;
  assign write_irq_status = write_request && write_address == ADDR_IRQ_STATUS;
  assign write_irq_enable = write_request && write_address == ADDR_IRQ_ENABLE;
  assign write_probe = write_request && write_address == ADDR_PROBE && write_data[31];
  assign write_snapshot = write_request && write_address == ADDR_SNAPSHOT;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_core_reset <= 1'b0;
      ctrl_in_reset <= 1'b0;
      ctrl_out_reset <= 1'b0;
    end else if (write_control) begin
      ctrl_core_reset <= write_data[0];
      ctrl_in_reset <= write_data[1];
      ctrl_out_reset <= write_data[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort <= 1'b0;
    end else begin
      abort <= write_control && write_data[8];
    end
  end

  // interrupts
  assign irq_clear = write_irq_status ? write_data[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      if (write_irq_enable) begin
        irq_enable <= write_data[6:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // access probe
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_start <= '0;
      probe_lane <= '0;
      probe_bank <= '0;
      probe_addr <= '0;
    end else begin
      probe_start <= write_probe ? 4'b0001 << write_data[1:0] : 4'd0;
      if (write_probe) begin
        probe_lane <= write_data[1:0];
        probe_bank <= write_data[4:2];
        probe_addr <= write_data[14:5];
      end
    end
  end

  // counters
  // The cycle count restarts with every core reset, abort included.
  always_ff @(posedge clk) begin
    if (rst || ctrl_core_reset || abort) begin
      cycles_count <= '0;
    end else begin
      cycles_count <= cycles_count + 1'b1;
    end
  end

  // Events are registered first, so the 32-bit adds start at a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      crossings_event <= '0;
      slow_event <= 1'b0;
      bank_event <= '0;
    end else begin
      crossings_event <= crossings_taken;
      slow_event <= slow_group;
      bank_event <= bank_served;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crossings_count <= '0;
      slow_count <= '0;
      bank_count <= '0;
    end else begin
      crossings_count <= crossings_count + 32'(crossings_event);
      slow_count <= slow_count + 32'(slow_event);
      for (int b = 0; b < 6; b++) begin
        bank_count[b] <= bank_count[b] + 32'(bank_event[b]);
      end
    end
  end

  // snapshot, every counter in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      crossings_snap <= '0;
      cycles_snap <= '0;
      slow_snap <= '0;
      bank_snap <= '0;
    end else if (write_snapshot) begin
      crossings_snap <= crossings_count;
      cycles_snap <= cycles_count;
      slow_snap <= slow_count;
      bank_snap <= bank_count;
    end
  end

endmodule
