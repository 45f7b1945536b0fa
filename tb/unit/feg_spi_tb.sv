`timescale 1ns/1ps
// SPI frames against the register file, sclk unrelated to clk
// verilator lint_off INITIALDLY
// verilator lint_off ZERODLY
module feg_spi_tb;
  import feg_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  bit   clk_stopped = 1'b0;

  // clk stops low after its current cycle and restarts with a rising edge half a cycle after the release
  initial begin
    #(1ps * $urandom_range(1, 8695));
    forever begin
      if (clk_stopped) wait (!clk_stopped);
      #(8.695ns / 2.0) clk = 1'b1;
      #(8.695ns / 2.0) clk = 1'b0;
    end
  end

  task automatic stop_clk();
    clk_stopped = 1'b1;
    @(negedge clk);
  endtask

  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0.1f ns", reason, $realtime / 1ns);
    $fatal(1, "spi bench failed");
  endtask

  // device under test
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        test_mode = 1'b0;
  logic        ctrl_core_reset;
  logic        ctrl_in_reset;
  logic        ctrl_out_reset;
  logic        abort;
  logic [6:0]  irq_events = '0;
  logic        irq;
  logic [3:0]  probe_start;
  logic [2:0]  probe_bank;
  logic [9:0]  probe_addr;
  logic [3:0]  probe_busy = 4'b0101;
  logic [3:0]  probe_done = 4'b0011;
  logic [4*8-1:0]  probe_cycles = {8'd46, 8'd35, 8'd24, 8'd13};
  logic [4*64-1:0] probe_data = {64'h3333_4444_0123_4567, 64'h2222_5555_89AB_CDEF, 64'h1111_6666_DEAD_BEEF, 64'h0000_7777_CAFE_F00D};
  logic [2:0]  crossings_taken = '0;
  logic        slow_group = 1'b0;
  logic [5:0]  bank_served = '0;

  feg_spi u_spi (
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .test_mode       (test_mode),
    .clk             (clk),
    .rst             (rst),
    .ctrl_core_reset (ctrl_core_reset),
    .ctrl_in_reset   (ctrl_in_reset),
    .ctrl_out_reset  (ctrl_out_reset),
    .abort           (abort),
    .irq_events      (irq_events),
    .irq             (irq),
    .probe_start     (probe_start),
    .probe_bank      (probe_bank),
    .probe_addr      (probe_addr),
    .probe_busy      (probe_busy),
    .probe_done      (probe_done),
    .probe_cycles    (probe_cycles),
    .probe_data      (probe_data),
    .crossings_taken (crossings_taken),
    .slow_group      (slow_group),
    .bank_served     (bank_served)
  );

  // counter events and their history, indexed by the cycle count
  bit          events_on = 1'b0;
  int unsigned cycles_model = 0;
  int unsigned crossings_model = 0;
  int unsigned slow_model = 0;
  logic [5:0][31:0] bank_model = '0;
  int unsigned crossings_history[int unsigned];
  int unsigned slow_history[int unsigned];
  logic [5:0][31:0] bank_history[int unsigned];
  logic [2:0]  crossings_delayed = '0;
  logic        slow_delayed = 1'b0;
  logic [5:0]  bank_delayed = '0;
  int          abort_pulses = 0;
  int          probe_pulses = 0;
  logic [3:0]  probe_seen = '0;

  always @(posedge clk) begin
    if (rst || ctrl_core_reset || abort) begin
      cycles_model = 0;
    end else begin
      cycles_model++;
    end
    if (rst) begin
      crossings_model = 0;
      slow_model = 0;
      bank_model = '0;
      crossings_history.delete();
      slow_history.delete();
      bank_history.delete();
    end else begin
      // the register file counts events one cycle after they arrive
      crossings_model += 32'(crossings_delayed);
      slow_model += 32'(slow_delayed);
      for (int b = 0; b < 6; b++) begin
        bank_model[b] = bank_model[b] + 32'(bank_delayed[b]);
      end
    end
    crossings_delayed = rst ? 3'd0 : crossings_taken;
    slow_delayed = rst ? 1'b0 : slow_group;
    bank_delayed = rst ? 6'd0 : bank_served;
    crossings_history[cycles_model] = crossings_model;
    slow_history[cycles_model] = slow_model;
    bank_history[cycles_model] = bank_model;

    if (abort === 1'b1) begin
      abort_pulses++;
    end
    if (probe_start !== 4'd0) begin
      probe_pulses++;
      probe_seen = probe_start;
    end

    if (events_on) begin
      crossings_taken <= 3'($urandom_range(0, 4));
      slow_group <= $urandom_range(0, 7) == 0;
      bank_served <= 6'($urandom);
    end else begin
      crossings_taken <= '0;
      slow_group <= 1'b0;
      bank_served <= '0;
    end
  end

  // SPI master, mode 0 at 10 MHz
  realtime sclk_half = 50ns;
  logic [31:0] miso_word;
  int          bit_index = -1;
  bit          frame_is_read = 1'b0;

  // spi_miso must be low outside a read's data bits
  always @(posedge spi_sclk) begin
    if (!(frame_is_read && bit_index >= 16 && bit_index <= 47) && spi_miso !== 1'b0) begin
      fail("spi_miso high outside read data");
    end
  end

  always @(spi_cs_n) begin
    #1ns;
    if (spi_cs_n && spi_miso !== 1'b0) begin
      fail("spi_miso high with spi_cs_n high");
    end
  end

  task automatic frame(input bit read, input logic [6:0] address, input logic [31:0] data, input int bits);
    logic [47:0] out_bits;
    out_bits = {read, address, 8'd0, data};
    frame_is_read = read;
    miso_word = '0;
    spi_cs_n = 1'b0;
    #(sclk_half);
    for (int i = 0; i < bits; i++) begin
      bit_index = i;
      spi_mosi = out_bits[47 - i];
      #(sclk_half);
      spi_sclk = 1'b1;
      if (i >= 16) begin
        miso_word = {miso_word[30:0], spi_miso};
      end
      #(sclk_half);
      spi_sclk = 1'b0;
    end
    #(sclk_half);
    spi_cs_n = 1'b1;
    bit_index = -1;
    frame_is_read = 1'b0;
    spi_mosi = 1'b0;
    #(sclk_half * 2);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    frame(1'b0, address, data, 48);
    repeat (6) @(posedge clk);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    frame(1'b1, address, 32'hFFFF_FFFF, 48);
    data = miso_word;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $display("register %h read %h, expected %h", address, value, expected);
      fail(what);
    end
  endtask

  task automatic check_irq();
    repeat (3) @(posedge clk);
    if (irq !== |(u_spi.irq_status & u_spi.irq_enable)) begin
      fail("irq does not follow status and enable");
    end
  endtask

  // snapshot: every counter must come from one and the same cycle
  task automatic check_snapshot();
    logic [31:0] snap_cycles;
    logic [31:0] snap_crossings;
    logic [31:0] snap_slow;
    logic [31:0] snap_bank;

    write_register(7'h08, 32'd0);
    read_register(7'h0A, snap_cycles);
    read_register(7'h09, snap_crossings);
    read_register(7'h0B, snap_slow);
    if (!crossings_history.exists(snap_cycles)) begin
      fail("snapshot cycle count never occurred");
    end
    if (snap_crossings !== crossings_history[snap_cycles]) begin
      $display("cycle %0d: crossings %0d, expected %0d", snap_cycles, snap_crossings, crossings_history[snap_cycles]);
      fail("crossings snapshot not taken with the cycle count");
    end
    if (snap_slow !== slow_history[snap_cycles]) begin
      fail("slow group snapshot not taken with the cycle count");
    end
    for (int b = 0; b < 6; b++) begin
      read_register(7'(7'h10 + b), snap_bank);
      if (snap_bank !== bank_history[snap_cycles][b]) begin
        $display("bank %0d: %0d, expected %0d", b, snap_bank, bank_history[snap_cycles][b]);
        fail("bank request snapshot not taken with the cycle count");
      end
    end
    expect_register(7'h0A, snap_cycles, "snapshot changed without a write");
    if (snap_crossings == 0) begin
      fail("counters did not run");
    end
  endtask

  initial begin
    #5ms;
    fail("watchdog");
  end

  initial begin
    run();
  end

  task automatic run();
    logic [31:0] value;
    int pulses;

    // first frame right after reset, sclk idle low
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    expect_register(7'h00, 32'hFE60_0001, "ID after reset");
    expect_register(7'h0C, {16'd0, 8'(SORT_WINDOW), 8'(LEVEL_DEPTH)}, "CONFIG");
    expect_register(7'h01, 32'd0, "CONTROL reset value");
    expect_register(7'h03, 32'd0, "IRQ_ENABLE reset value");

    // CONTROL levels
    write_register(7'h01, 32'h0000_0007);
    if ({ctrl_out_reset, ctrl_in_reset, ctrl_core_reset} !== 3'b111) begin
      fail("CONTROL bits not driven");
    end
    expect_register(7'h01, 32'h0000_0007, "CONTROL read back");
    write_register(7'h01, 32'h0000_0002);
    if ({ctrl_out_reset, ctrl_in_reset, ctrl_core_reset} !== 3'b010) begin
      fail("CONTROL bits not driven");
    end
    expect_register(7'h01, 32'h0000_0002, "CONTROL read back");

    // abort is one pulse and reads 0
    pulses = abort_pulses;
    write_register(7'h01, 32'h0000_0100);
    if (abort_pulses - pulses != 1) begin
      fail("abort is not a single pulse");
    end
    expect_register(7'h01, 32'h0000_0000, "abort bit reads 1");

    // IRQ_ENABLE
    write_register(7'h03, 32'hFFFF_FFFF);
    expect_register(7'h03, 32'h0000_007F, "IRQ_ENABLE read back");
    write_register(7'h03, 32'h0000_0025);
    expect_register(7'h03, 32'h0000_0025, "IRQ_ENABLE read back");

    // IRQ_STATUS set by events, cleared by writing ones
    check_irq();
    if (irq !== 1'b0) begin
      fail("irq high with no events");
    end
    @(posedge clk);
    irq_events <= 7'b000_1010;
    @(posedge clk);
    irq_events <= 7'b100_0000;
    @(posedge clk);
    irq_events <= '0;
    check_irq();
    if (irq !== 1'b0) begin
      fail("irq high for disabled events");
    end
    expect_register(7'h02, 32'h0000_004A, "IRQ_STATUS after events");
    @(posedge clk);
    irq_events <= 7'b000_0100;
    @(posedge clk);
    irq_events <= '0;
    check_irq();
    if (irq !== 1'b1) begin
      fail("irq low for an enabled event");
    end
    write_register(7'h02, 32'h0000_0006);
    expect_register(7'h02, 32'h0000_0048, "IRQ_STATUS write 1 to clear");
    check_irq();
    if (irq !== 1'b0) begin
      fail("irq high after clear");
    end
    write_register(7'h02, 32'h0000_0000);
    expect_register(7'h02, 32'h0000_0048, "IRQ_STATUS write 0 cleared a bit");
    write_register(7'h03, 32'h0000_0040);
    check_irq();
    if (irq !== 1'b1) begin
      fail("irq low after enabling a set bit");
    end
    write_register(7'h02, 32'h0000_007F);
    expect_register(7'h02, 32'h0000_0000, "IRQ_STATUS clear all");
    check_irq();

    // access probe
    pulses = probe_pulses;
    write_register(7'h04, {1'b1, 16'd0, 10'h1A3, 3'd5, 2'd2});
    if (probe_pulses - pulses != 1 || probe_seen !== 4'b0100) begin
      fail("probe start is not one pulse on lane 2");
    end
    if (probe_bank !== 3'd5 || probe_addr !== 10'h1A3) begin
      fail("probe bank or address not held");
    end
    expect_register(7'h04, {1'b1, 1'b0, 22'd0, 8'd35}, "PROBE result of lane 2");
    expect_register(7'h05, 32'h89AB_CDEF, "PROBE_DATA_LO of lane 2");
    expect_register(7'h06, 32'h2222_5555, "PROBE_DATA_HI of lane 2");
    pulses = probe_pulses;
    write_register(7'h04, {1'b0, 16'd0, 10'h055, 3'd1, 2'd3});
    if (probe_pulses != pulses || probe_bank !== 3'd5 || probe_addr !== 10'h1A3) begin
      fail("probe write without start acted");
    end
    write_register(7'h04, {1'b1, 16'd0, 10'h0FF, 3'd0, 2'd3});
    expect_register(7'h04, {1'b0, 1'b0, 22'd0, 8'd46}, "PROBE result of lane 3");
    expect_register(7'h06, 32'h3333_4444, "PROBE_DATA_HI of lane 3");

    // unmapped and write-only addresses
    expect_register(7'h07, 32'd0, "unmapped 0x07");
    expect_register(7'h08, 32'd0, "SNAPSHOT reads 0");
    expect_register(7'h0D, 32'd0, "unmapped 0x0D");
    expect_register(7'h0F, 32'd0, "unmapped 0x0F");
    expect_register(7'h16, 32'd0, "unmapped 0x16");
    expect_register(7'h7F, 32'd0, "unmapped 0x7F");

    // counters run while the snapshot is taken
    events_on = 1'b1;
    repeat (500) @(posedge clk);
    check_snapshot();
    repeat (777) @(posedge clk);
    check_snapshot();

    // frames cut short write nothing
    write_register(7'h03, 32'h0000_0011);
    frame(1'b0, 7'h03, 32'h0000_007F, 47);
    repeat (10) @(posedge clk);
    expect_register(7'h03, 32'h0000_0011, "frame cut at bit 47 wrote");
    pulses = abort_pulses;
    frame(1'b0, 7'h03, 32'h0000_007F, 20);
    frame(1'b0, 7'h01, 32'h0000_0107, 40);
    repeat (10) @(posedge clk);
    if (abort_pulses != pulses || ctrl_core_reset !== 1'b0) begin
      fail("cut frame changed CONTROL");
    end
    expect_register(7'h03, 32'h0000_0011, "frame cut at bit 20 wrote");
    expect_register(7'h01, 32'h0000_0000, "cut frame changed CONTROL");
    frame(1'b1, 7'h00, 32'd0, 12);
    expect_register(7'h00, 32'hFE60_0001, "read after a cut read frame");

    // sclk slower and faster than nominal
    sclk_half = 173ns;
    expect_register(7'h03, 32'h0000_0011, "read at a slow sclk");
    sclk_half = 41ns;
    write_register(7'h03, 32'h0000_0022);
    expect_register(7'h03, 32'h0000_0022, "read at a fast sclk");
    sclk_half = 50ns;

    // test mode holds the frame clear off, so sclk shifts with spi_cs_n high
    test_mode = 1'b1;
    #(sclk_half);
    repeat (3) begin
      spi_sclk = 1'b1;
      #(sclk_half);
      spi_sclk = 1'b0;
      #(sclk_half);
    end
    if (u_spi.bit_count !== 6'd3) begin
      fail("frame logic cleared in test mode");
    end
    test_mode = 1'b0;
    #(sclk_half);
    if (u_spi.bit_count !== 6'd0) begin
      fail("frame logic not cleared by spi_cs_n");
    end
    expect_register(7'h03, 32'h0000_0022, "read after test mode");

    // rst clears the registers, and the first frame after it works
    events_on = 1'b0;
    write_register(7'h01, 32'h0000_0005);
    @(posedge clk);
    rst <= 1'b1;
    repeat (5) @(posedge clk);
    if ({ctrl_out_reset, ctrl_in_reset, ctrl_core_reset} !== 3'b000) begin
      fail("rst did not clear CONTROL");
    end
    rst <= 1'b0;
    expect_register(7'h03, 32'd0, "first frame after reset");
    expect_register(7'h00, 32'hFE60_0001, "ID after second reset");

    // reads with clk stopped return zero
    write_register(7'h03, 32'h0000_0015);
    expect_register(7'h0C, {16'd0, 8'(SORT_WINDOW), 8'(LEVEL_DEPTH)}, "CONFIG before clk stops");
    stop_clk();
    #200ns;
    expect_register(7'h00, 32'd0, "ID with clk stopped");
    expect_register(7'h0C, 32'd0, "CONFIG with clk stopped");
    expect_register(7'h03, 32'd0, "IRQ_ENABLE with clk stopped");
    expect_register(7'h00, 32'd0, "second ID with clk stopped");
    clk_stopped = 1'b0;
    expect_register(7'h00, 32'hFE60_0001, "ID after clk restarts");
    expect_register(7'h0C, {16'd0, 8'(SORT_WINDOW), 8'(LEVEL_DEPTH)}, "CONFIG after clk restarts");
    expect_register(7'h03, 32'h0000_0015, "IRQ_ENABLE after clk restarts");

    // The first write made while clk is stopped waits for clk, and a later one
    // is dropped. clk restarts 10 ns before the last bit of the abort write, in
    // the window where a turned-back toggle would be taken twice.
    stop_clk();
    pulses = abort_pulses;
    frame(1'b0, 7'h03, 32'h0000_002A, 48);
    fork
      frame(1'b0, 7'h01, 32'h0000_0100, 48);
      begin
        wait (bit_index == 47);
        #(sclk_half - 10ns);
        clk_stopped = 1'b0;
      end
    join
    repeat (10) @(posedge clk);
    if (abort_pulses - pulses > 1) begin
      fail("one abort write gave more than one pulse");
    end
    expect_register(7'h03, 32'h0000_002A, "write made while clk was stopped");
    expect_register(7'h01, 32'h0000_0000, "CONTROL after a dropped write");
    write_register(7'h03, 32'h0000_0033);
    expect_register(7'h03, 32'h0000_0033, "write after clk restarts");

    $display("BENCH PASS");
    $finish;
  endtask

endmodule
