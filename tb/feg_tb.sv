`timescale 1ns/1ps

// Top-level testbench of the fillmap edge generator
module feg_tb;

  // registers
  localparam logic [6:0] RegId = 7'h00;
  localparam logic [6:0] RegControl = 7'h01;
  localparam logic [6:0] RegIrqStatus = 7'h02;
  localparam logic [6:0] RegIrqEnable = 7'h03;
  localparam logic [6:0] RegProbe = 7'h04;
  localparam logic [6:0] RegProbeLow = 7'h05;
  localparam logic [6:0] RegProbeHigh = 7'h06;
  localparam logic [6:0] RegSnapshot = 7'h08;
  localparam logic [6:0] RegSnapCrossings = 7'h09;
  localparam logic [6:0] RegSnapCycles = 7'h0A;
  localparam logic [6:0] RegSnapSlowGroups = 7'h0B;
  localparam logic [6:0] RegConfig = 7'h0C;
  localparam logic [6:0] RegBankRequests = 7'h10;

  localparam logic [31:0] ChipId = 32'hFE60_0001;

  // CONTROL and interrupt bits
  localparam logic [31:0] CoreReset = 32'h001;
  localparam logic [31:0] InReset = 32'h002;
  localparam logic [31:0] OutReset = 32'h004;
  localparam logic [31:0] Abort = 32'h100;
  localparam int IrqLevelOverflow = 0;
  localparam int IrqHashOverflow = 1;
  localparam int IrqFormatError = 4;
  localparam int IrqPageDone = 5;
  localparam logic [6:0] StatusFormatError = 7'h10;
  localparam logic [6:0] StatusPageDone = 7'h20;
  localparam logic [6:0] StatusAbortDone = 7'h40;

  localparam int InputMax = 1 << 20;
  localparam logic [63:0] Sentinel = 64'hFFFF_FFFF_FFFF_FFFF;

  // pads
  logic [7:0]  in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_clk = 1'b0;
  logic [15:0] out_data;
  logic        out_valid;
  logic        out_credit;
  logic        out_clk;
  logic        out_board_clk = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  feg_chip dut (
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_clk        (in_clk),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_credit    (out_credit),
    .out_clk       (out_clk),
    .out_board_clk (out_board_clk),
    .clk           (clk),
    .rst_n         (rst_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  feg_tb_receiver rx (
    .out_board_clk (out_board_clk),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_credit    (out_credit)
  );

  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.695;
  int unsigned random_state = 32'h9E37_79B9;

  // clocks
  // clk stops low after its current cycle while clk_stopped is set
  bit clk_stopped = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      if (clk_stopped) wait (!clk_stopped);
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    in_clk = 1'b0;
    #1.3;
    forever #5.0 in_clk = ~in_clk;
  end

  initial begin
    out_board_clk = 1'b0;
    #3.1;
    forever #5.0 out_board_clk = ~out_board_clk;
  end

  // output window
  // The output constraints compare data and out_clk on one edge (multicycle 0 for setup, -1 for
  // hold), which holds only if every change of out_data and out_valid comes at a falling edge of out_clk.
  realtime last_out_clk_fall = -1.0;
  always @(negedge out_clk) last_out_clk_fall = $realtime;
  always @(out_data or out_valid) begin
    if ($realtime > 0 && rst_n === 1'b1 && last_out_clk_fall >= 0 && $realtime != last_out_clk_fall)
      $error("out_data or out_valid changed at %0t, away from out_clk's falling edge at %0t", $realtime, last_out_clk_fall);
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // case data
  logic [63:0] records [0:InputMax-1];
  logic [63:0] meta [0:15];
  int record_count = 0;

  // state dump and failure
  task automatic dump_state();
    $display("bench: test %s, seed %0d, time %0t", test_name, seed, $time);
    $display("bench: input record %0d of %0d (byte %0d), feeding %0d, in_ready %b, in_valid %b",
             feed_next, feed_last, feed_byte, feed_on, in_ready, in_valid);
    $display("bench: out_valid %b, irq %b, rst_n %b", out_valid, irq, rst_n);
    rx.dump_state();
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    dump_state();
    $fatal(1, "bench check failed");
  endtask

  // SPI master
  logic [31:0] spi_data = '0;

  // The IRQ_ENABLE bits that may be set: cleared when rst_n falls, set by the frame that writes them
  // from its start, since the write can take effect before the task returns, and kept only if the
  // frame is whole, since a frame cut short writes nothing.
  logic [6:0] irq_enable_written = '0;

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [31:0] write_data,
                           output logic [31:0] read_data, input int bits = 48);
    logic [47:0] frame;
    logic [6:0] enable_before;
    bit enable_write;
    frame = {read, address, 8'h00, read ? 32'h0 : write_data};
    read_data = '0;
    enable_write = !read && address == RegIrqEnable;
    enable_before = irq_enable_written;
    if (enable_write) irq_enable_written |= write_data[6:0];
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[47 - i];
      #50;
      if (read && i >= 16) read_data[47 - i] = spi_miso;
      else if (spi_miso !== 1'b0)
        fail($sformatf("spi_miso is %b outside the data of a read (address %02h, bit %0d)", spi_miso, address, i));
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
    if (enable_write) irq_enable_written = bits == 48 ? write_data[6:0] : enable_before;
    if (read && $isunknown(read_data)) fail($sformatf("register %02h read as %h", address, read_data));
  endtask

  // irq is high only while an IRQ_STATUS bit whose IRQ_ENABLE bit is set is set, and rst_n clears
  // IRQ_ENABLE (interface specification, SPI and Resets). So irq is low from shortly after rst_n
  // falls, through the reset, until IRQ_ENABLE is written, and whenever IRQ_ENABLE was last written
  // zero. IrqSettleCycles of clk allow for the reset synchronizer, the write's crossing to clk and
  // the irq register; rst_n stays low longer than that each time the bench asserts it.
  localparam int IrqSettleCycles = 16;
  int irq_quiet_cycles = 0;

  always @(negedge rst_n) irq_enable_written = '0;

  always @(posedge clk) begin
    if (irq_enable_written != 7'd0) begin
      irq_quiet_cycles = 0;
    end else if (irq_quiet_cycles < IrqSettleCycles) begin
      irq_quiet_cycles++;
    end else if (irq !== 1'b0) begin
      fail($sformatf("irq is %b with IRQ_ENABLE zero for %0d cycles of clk (rst_n %b)", irq, IrqSettleCycles, rst_n));
    end
  end

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    spi_frame(1'b0, address, data, spi_data);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame(1'b1, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== value) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // input port, driven at the falling edge of in_clk
  bit feed_on = 0;
  bit feed_stop = 0;
  bit feed_first_fast = 0;
  bit seen_ready = 0;
  int feed_next = 0;
  int feed_last = 0;
  int feed_byte = 0;
  int tail = 0;
  int tail_limit = 16;
  int gap_percent = 0;
  logic [3:0] ready_view = '0;
  int raw_count = 0;
  logic [7:0] raw_value = '0;

  initial begin
    in_valid = 1'b0;
    in_data = 8'h00;
    ready_view = '0;
    forever begin
      bit allowed;
      @(negedge in_clk);
      ready_view = {ready_view[2:0], in_ready === 1'b1};
      if (ready_view[3]) begin
        tail = 0;
        seen_ready = 1;
      end
      in_valid = 1'b0;
      in_data = 8'(next_random());
      if (feed_on && feed_byte == 0 && (feed_stop || feed_next >= feed_last)) begin
        feed_on = 0;
        feed_stop = 0;
      end
      if (raw_count > 0) begin
        in_data = raw_value;
        in_valid = 1'b1;
        raw_count--;
      end else if (feed_on) begin
        // the SoC sees in_ready three cycles late and may send 16 more bytes once it sees it low
        allowed = ready_view[3] || (seen_ready && tail < tail_limit);
        if (!seen_ready && feed_first_fast && in_ready === 1'b1) begin
          allowed = 1;
          seen_ready = 1;
          feed_first_fast = 0;
        end
        if (allowed && gap_percent > 0 && int'(next_random() % 100) < gap_percent) allowed = 0;
        if (allowed) begin
          in_data = records[feed_next][8 * feed_byte +: 8];
          in_valid = 1'b1;
          if (!ready_view[3]) tail++;
          if (feed_byte == 7) begin
            feed_byte = 0;
            feed_next++;
          end else begin
            feed_byte++;
          end
        end
      end
    end
  end

  task automatic feed(input int first, input int last);
    feed_next = first;
    feed_last = last;
    feed_byte = 0;
    feed_stop = 0;
    feed_on = 1;
  endtask

  task automatic feed_halt();
    if (!feed_on) return;
    feed_stop = 1;
    while (feed_on) @(negedge in_clk);
  endtask

  task automatic feed_abandon();
    feed_on = 0;
    feed_stop = 0;
    feed_byte = 0;
  endtask

  task automatic wait_feed_done();
    while (feed_on) @(negedge in_clk);
  endtask

  // bytes outside the record stream, sent whatever in_ready shows
  task automatic send_raw_bytes(input logic [7:0] value, input int count);
    raw_value = value;
    raw_count = count;
    while (raw_count > 0) @(negedge in_clk);
  endtask

  // in_ready and out_valid must stay low while their logic is in reset
  bit hold_in_ready_low = 0;
  bit hold_out_valid_low = 0;

  always @(negedge in_clk)
    if (hold_in_ready_low && in_ready !== 1'b0) fail($sformatf("in_ready is %b while the input side is in reset", in_ready));

  always @(negedge out_board_clk)
    if (hold_out_valid_low && out_valid !== 1'b0) fail($sformatf("out_valid is %b while the output side is in reset", out_valid));

  // watchdog
  bit watch_output = 0;
  real watchdog_us = 200.0;
  real limit_ms = 5.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("limit_ms=%f", limit_ms));
    forever begin
      #(10us);
      if (watch_output && rx.enabled && ($realtime - real'(rx.last_transfer)) > watchdog_us * 1000.0)
        fail($sformatf("no output for %0.0f us", watchdog_us));
    end
  end

  initial begin
    #(10us);
    while ($realtime < limit_ms * 1.0e6) #(10us);
    fail($sformatf("run exceeded %0.1f ms of simulated time", limit_ms));
  end

  task automatic wait_clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_out_clocks(input int count);
    repeat (count) @(negedge out_board_clk);
  endtask

  // resets
  int level_depth = 0;
  int sort_window = 0;
  logic [31:0] config_word = '0;

  task automatic read_config();
    logic [31:0] data;
    spi_read(RegConfig, data);
    config_word = data;
    level_depth = int'(data[7:0]);
    sort_window = int'(data[15:8]);
    if (level_depth < 12 || level_depth > 24)
      fail($sformatf("CONFIG reads %08h: LEVEL_DEPTH %0d", data, level_depth));
    rx.level_depth = level_depth;
    $display("CONFIG: LEVEL_DEPTH %0d, SORT_WINDOW %0d", level_depth, sort_window);
  endtask

  // rst_n low for a few cycles of every clock
  task automatic pulse_rst_n(input bit first_accesses);
    logic [31:0] data;
    rst_n = 1'b0;
    rx.enabled = 0;
    feed_abandon();
    #(100ns);
    hold_in_ready_low = 1;
    hold_out_valid_low = 1;
    #(150ns);
    // release mid-cycle of out_board_clk when its first cycle is tested, else of clk
    if (first_accesses) @(negedge out_board_clk);
    else @(negedge clk);
    hold_in_ready_low = 0;
    hold_out_valid_low = 0;
    rx.forget();
    rx.reset_credit();
    rx.load_words(rx.expected_count);
    rx.discard = 0;
    rx.abort_allowed = 0;
    rx.credit_auto = !first_accesses;
    seen_ready = 0;
    feed_first_fast = first_accesses;
    if (first_accesses) feed(0, record_count);
    rst_n = 1'b1;
    rx.enabled = 1;
    rx.last_transfer = $time;

    // a credit transition in the first out_board_clk cycle and a frame right after the release
    if (first_accesses) begin
      fork
        begin
          // the port's reset passes two synchronizers, so the first counted transition is the tenth cycle's
          repeat (10) @(posedge out_board_clk);
          @(negedge out_board_clk);
          rx.toggle_credit();
        end
      join_none
    end
    #1;
    spi_read(RegId, data);
    if (data !== ChipId) fail($sformatf("first frame after rst_n: ID reads %08h", data));
  endtask

  task automatic start_chip();
    rx.credit_auto = 1;
    wait_clocks(4);
    pulse_rst_n(0);
    read_config();
  endtask

  // case files
  task automatic load_case(input string name);
    string path;
    path = $sformatf("tests/cases/%s.meta.hex", name);
    for (int i = 0; i < 16; i++) meta[i] = Sentinel;
    $readmemh(path, meta);
    if (meta[0] === Sentinel || meta[1] === Sentinel) fail($sformatf("no meta data in %s", path));
    record_count = int'(meta[0]);
    if (record_count < 1 || record_count >= InputMax) fail($sformatf("%s: %0d input records", path, record_count));

    path = $sformatf("tests/cases/%s.in.hex", name);
    records[record_count - 1] = Sentinel;
    records[record_count] = Sentinel;
    $readmemh(path, records);
    if (records[record_count - 1] === Sentinel || records[record_count] !== Sentinel)
      fail($sformatf("%s does not hold the %0d records of its meta data", path, record_count));

    rx.load(name);
    if (rx.expected_count != int'(meta[1]))
      fail($sformatf("%s.exp.hex holds %0d words, its meta data says %0d", name, rx.expected_count, meta[1]));
    $display("case %s: %0d records, %0d expected words, %0d crossings", name, record_count, rx.expected_count, meta[2]);
  endtask

  task automatic wait_output_done();
    watch_output = 1;
    rx.last_transfer = $time;
    while (rx.expected_index < rx.expected_count) @(negedge clk);
    wait_feed_done();
    watch_output = 0;
  endtask

  task automatic settle_and_check();
    longint transfers;
    transfers = rx.transfers;
    wait_out_clocks(200);
    rx.final_check();
    if (rx.transfers != transfers) fail("output continued after the expected end");
  endtask

  // interrupt status must hold exactly the bits in allowed plus those in required
  task automatic check_irq_status(input logic [6:0] required, input logic [6:0] allowed, input string what);
    logic [31:0] data;
    spi_read(RegIrqStatus, data);
    if ((data[6:0] & required) != required || (data & ~{25'd0, required | allowed}) != 0)
      fail($sformatf("%s: IRQ_STATUS reads %08h, expected bits %02h set and none beyond %02h",
                     what, data, required, required | allowed));
    spi_write(RegIrqStatus, 32'h7F);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    rx.defs_total = 0;
    feed(0, record_count);
    wait_output_done();
    settle_and_check();
    check_irq_status(StatusPageDone, 7'h00, name);
    $display("case %s matches: %0d groups, %0d bands, %0d pages, %0d DEFs", name, rx.group_ends, rx.band_ends,
             rx.page_ends, rx.defs_total);
  endtask

  // counters
  logic [31:0] snap_crossings = '0;
  logic [31:0] snap_cycles = '0;
  logic [31:0] snap_slow_groups = '0;
  logic [31:0] bank_requests [0:5] = '{default: '0};

  task automatic snapshot(input bit slow, input bit banks);
    spi_write(RegSnapshot, 32'h1);
    spi_read(RegSnapCrossings, snap_crossings);
    spi_read(RegSnapCycles, snap_cycles);
    if (slow) spi_read(RegSnapSlowGroups, snap_slow_groups);
    if (banks) for (int b = 0; b < 6; b++) spi_read(RegBankRequests + 7'(b), bank_requests[b]);
  endtask

  task automatic wait_group_ends(input int count);
    while (rx.group_ends < count) @(negedge clk);
  endtask

  function automatic real ratio(input logic [31:0] numerator, input logic [31:0] denominator);
    if (denominator == 0) return 0.0;
    return real'(numerator) / real'(denominator);
  endfunction

  // page measured from a snapshot before its first byte to one after its PAGE_END
  logic [31:0] page_crossings = '0;
  logic [31:0] page_cycles = '0;
  logic [31:0] page_slow_groups = '0;

  task automatic run_measured(input string name, input bit slow, input bit banks);
    logic [31:0] crossings_start;
    logic [31:0] cycles_start;
    logic [31:0] slow_start;
    load_case(name);
    snap_slow_groups = '0;
    snapshot(slow, 0);
    crossings_start = snap_crossings;
    cycles_start = snap_cycles;
    slow_start = snap_slow_groups;
    feed(0, record_count);
    wait_output_done();
    snapshot(slow, banks);
    page_crossings = snap_crossings - crossings_start;
    page_cycles = snap_cycles - cycles_start;
    page_slow_groups = snap_slow_groups - slow_start;
    settle_and_check();
    check_irq_status(StatusPageDone, 7'h00, name);
    if (page_crossings != meta[2][31:0])
      fail($sformatf("%s: the lanes took in %0d crossings, the page has %0d", name, page_crossings, meta[2]));
  endtask

  task automatic print_bank_requests(input string prefix);
    for (int b = 0; b < 6; b++) $display("FIGURE %sbank%0d_requests %0d", prefix, b, bank_requests[b]);
  endtask

  // tests

  // A dense page, measured over the window of groups that its meta data names. The window must
  // run at two crossings a cycle at least.
  task automatic measure_page(input string name, input string prefix);
    logic [31:0] crossings_start;
    logic [31:0] cycles_start;
    logic [31:0] slow_start;
    logic [31:0] window_crossings;
    logic [31:0] window_cycles;
    logic [31:0] crossings_g1;
    logic [31:0] cycles_g1;
    int g1;
    int g2;
    int groups_before;
    load_case(name);
    groups_before = rx.group_ends;
    g1 = int'(meta[4]);
    g2 = int'(meta[5]);
    snapshot(1, 0);
    crossings_start = snap_crossings;
    cycles_start = snap_cycles;
    slow_start = snap_slow_groups;
    feed(0, record_count);
    watch_output = 1;
    rx.last_transfer = $time;

    wait_group_ends(groups_before + g1 + 1);
    snapshot(0, 0);
    crossings_g1 = snap_crossings;
    cycles_g1 = snap_cycles;
    if (rx.group_ends > groups_before + g2) fail("the window had passed before its first snapshot was read");
    wait_group_ends(groups_before + g2 + 1);
    snapshot(0, 0);
    window_crossings = snap_crossings - crossings_g1;
    window_cycles = snap_cycles - cycles_g1;
    $display("window GROUP_END %0d to %0d: %0d crossings in %0d cycles (%0d crossings expected)",
             g1, g2, window_crossings, window_cycles, meta[6]);
    $display("FIGURE %scrossings_per_cycle %0.3f", prefix, ratio(window_crossings, window_cycles));

    wait_output_done();
    snapshot(1, 1);
    settle_and_check();
    check_irq_status(StatusPageDone, 7'h00, name);
    $display("FIGURE %scycles %0d", prefix, snap_cycles - cycles_start);
    $display("FIGURE %sslow_groups %0d", prefix, snap_slow_groups - slow_start);
    // Bank counts run from reset, so only the first page of a run gives them.
    if (prefix == "") print_bank_requests(prefix);
    if (snap_crossings - crossings_start != meta[2][31:0])
      fail($sformatf("%s: the lanes took in %0d crossings, the page has %0d", name, snap_crossings - crossings_start, meta[2]));
    if (window_crossings < 50000) fail($sformatf("the window held only %0d crossings", window_crossings));
    if (snap_slow_groups - slow_start != meta[3][31:0])
      fail($sformatf("%s: %0d slow groups, %0d predicted", name, snap_slow_groups - slow_start, meta[3]));
    if (ratio(window_crossings, window_cycles) < 2.0)
      fail($sformatf("%s: %0.3f crossings a cycle in the window, under 2.0", name, ratio(window_crossings, window_cycles)));
  endtask

  // A page measured between the snapshots at 20% and 80% of its output records, which meta word 15
  // gives. It must run at two crossings a cycle at least.
  task automatic measure_output(input string name, input string prefix);
    logic [31:0] crossings_start;
    logic [31:0] slow_start;
    logic [31:0] window_crossings;
    logic [31:0] window_cycles;
    logic [31:0] crossings_first;
    logic [31:0] cycles_first;
    longint records_start;
    longint first_mark;
    longint last_mark;
    load_case(name);
    if (meta[15] === Sentinel || meta[15] == 0) fail($sformatf("%s: no output record count in meta word 15", name));
    first_mark = longint'(meta[15]) / 5;
    last_mark = longint'(meta[15]) * 4 / 5;
    snapshot(1, 0);
    crossings_start = snap_crossings;
    slow_start = snap_slow_groups;
    records_start = rx.records_received;
    feed(0, record_count);
    watch_output = 1;
    rx.last_transfer = $time;

    while (rx.records_received - records_start < first_mark) @(negedge clk);
    snapshot(0, 0);
    crossings_first = snap_crossings;
    cycles_first = snap_cycles;
    while (rx.records_received - records_start < last_mark) @(negedge clk);
    snapshot(0, 0);
    window_crossings = snap_crossings - crossings_first;
    window_cycles = snap_cycles - cycles_first;
    $display("window of records %0d to %0d: %0d crossings in %0d cycles",
             first_mark, last_mark, window_crossings, window_cycles);
    $display("FIGURE %scrossings_per_cycle %0.3f", prefix, ratio(window_crossings, window_cycles));

    wait_output_done();
    snapshot(1, 0);
    settle_and_check();
    check_irq_status(StatusPageDone, 7'h00, name);
    if (rx.records_received - records_start != longint'(meta[15]))
      fail($sformatf("%s: %0d output records, the model gives %0d", name, rx.records_received - records_start, meta[15]));
    if (snap_crossings - crossings_start != meta[2][31:0])
      fail($sformatf("%s: the lanes took in %0d crossings, the page has %0d", name, snap_crossings - crossings_start, meta[2]));
    if (window_crossings < 10000) fail($sformatf("the window held only %0d crossings", window_crossings));
    if (snap_slow_groups - slow_start != meta[3][31:0])
      fail($sformatf("%s: %0d slow groups, %0d predicted", name, snap_slow_groups - slow_start, meta[3]));
    if (ratio(window_crossings, window_cycles) < 2.0)
      fail($sformatf("%s: %0.3f crossings a cycle in the window, under 2.0", name, ratio(window_crossings, window_cycles)));
  endtask

  task automatic test_overlap();
    measure_output("overlap", "overlap_");
  endtask

  // The sign-off bench runs the workload alone, so the page with shallow edges follows the dense one.
  task automatic test_workload();
    measure_page("dense", "");
    measure_page("shallow", "shallow_");
  endtask

  task automatic test_shallow();
    measure_page("shallow", "");
  endtask

  task automatic probe(input int lane, input int bank, input int address, output int cycles,
                       output logic [63:0] word);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int polls;
    spi_write(RegProbe, {1'b1, 16'd0, 10'(address), 3'(bank), 2'(lane)});
    polls = 0;
    do begin
      spi_read(RegProbe, data);
      polls++;
      if (polls > 20) fail($sformatf("probe of lane %0d bank %0d never finished: PROBE reads %08h", lane, bank, data));
    end while (data[31] || !data[30]);
    cycles = int'(data[7:0]);
    spi_read(RegProbeLow, low);
    high = '0;
    if (bank >= 4) spi_read(RegProbeHigh, high);
    word = {high, low};
  endtask

  // records of a one-group page of width 96, built here
  function automatic logic [63:0] level_record(input logic [9:0] level, input logic [22:0] word);
    return {6'b000010, 16'd0, level, 9'd0, word};
  endfunction

  function automatic logic [63:0] rect_edge(input logic [9:0] level, input bit left, input int x);
    return {2'b11, level, left, 2'd0, 11'd4, 22'(x * 256), 16'd0};
  endfunction

  function automatic logic [31:0] span_word(input int row, input bit background, input int depth, input int x);
    return {2'b00, 2'(row), background, 5'(depth), 8'd0, 14'(x)};
  endfunction

  // Rectangles on all four rows: opaque level first over x 8 to 20, translucent levels under over
  // 40 to 70 and top over 40 to 60. The stacks are {first}, {top, under} and {under}, and the level
  // records must come in the order under, top, first.
  task automatic three_stack_page(input logic [9:0] first, input logic [9:0] top, input logic [9:0] under);
    int n;
    records[0] = {6'b000001, 24'd0, 8'd1, 12'd1, 14'd96};
    records[1] = level_record(under, 23'h000C80);
    records[2] = level_record(top, 23'h000800);
    records[3] = level_record(first, 23'h000FF0);
    records[4] = {6'b000011, 58'd0};
    records[5] = rect_edge(first, 1, 8);
    records[6] = rect_edge(first, 0, 20);
    records[7] = rect_edge(under, 1, 40);
    records[8] = rect_edge(top, 1, 40);
    records[9] = rect_edge(top, 0, 60);
    records[10] = rect_edge(under, 0, 70);
    records[11] = {6'b000100, 58'd0};

    n = 0;
    for (int row = 0; row < 4; row++) begin
      rx.expected[n] = span_word(row, 0, 1, 8);
      rx.expected[n + 1] = {2'b10, first, 20'd0};
      rx.expected[n + 2] = span_word(row, 1, 0, 21);
      rx.expected[n + 3] = span_word(row, 0, 2, 40);
      rx.expected[n + 4] = {2'b10, top, under, 10'd0};
      rx.expected[n + 5] = span_word(row, 0, 1, 61);
      rx.expected[n + 6] = {2'b10, under, 20'd0};
      rx.expected[n + 7] = span_word(row, 1, 0, 71);
      n += 8;
    end
    rx.expected[n] = 32'hC000_0000;
    rx.expected[n + 1] = 32'hC400_0000;
    rx.expected[n + 2] = 32'hC800_0000;
    rx.load_words(n + 3);
  endtask

  task automatic run_three_stack_page(input logic [9:0] first, input logic [9:0] top, input logic [9:0] under,
                                      input string what);
    three_stack_page(first, top, under);
    rx.defs_total = 0;
    feed(0, 12);
    wait_output_done();
    settle_and_check();
    check_irq_status(StatusPageDone, 7'h00, what);
    if (rx.defs_total != 3) fail($sformatf("%s: %0d DEFs for three stacks", what, rx.defs_total));
    $display("%s: page matches", what);
  endtask

  task automatic test_probe();
    bit written [0:1023];
    logic [31:0] level_word [0:1023];
    int cycles;
    int worst;
    logic [63:0] word;
    logic [63:0] again;
    int address;
    int level;
    int found;

    run_case("probe");

    // level words the case wrote
    for (int l = 0; l < 1024; l++) written[l] = 0;
    for (int n = 0; n < record_count; n++)
      if (records[n][63:58] == 6'b000010) begin
        written[records[n][41:32]] = 1;
        level_word[records[n][41:32]] = {9'd0, records[n][22:0]};
      end

    worst = 0;
    for (int bank = 0; bank < 6; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        // Level l lies in bank l[1:0] at word l[9:2]. Each lane reads a different written level.
        address = lane * 37 + bank * 11;
        level = -1;
        if (bank == 4 + int'(meta[12][0])) address = int'(meta[12][9:1]);
        if (bank < 4) begin
          found = 0;
          for (int a = 0; a < 256; a++)
            if (written[a * 4 + bank]) begin
              if (found == lane) begin
                address = a;
                level = a * 4 + bank;
              end
              found++;
            end
        end
        probe(lane, bank, address, cycles, word);
        $display("probe lane %0d bank %0d word %0d: %0d cycles, data %016h", lane, bank, address, cycles, word);
        if (cycles > worst) worst = cycles;
        if (cycles == 0 || cycles > 6) fail($sformatf("lane %0d bank %0d access took %0d cycles", lane, bank, cycles));
        if (bank == 4 + int'(meta[12][0]) && (word[63] !== 1'b1 || word[52:0] !== {meta[14][20:0], meta[13][31:0]}))
          fail($sformatf("lane %0d: hash slot %0d holds %016h, expected the valid fingerprint %06h%08h",
                         lane, meta[12], word, meta[14][20:0], meta[13][31:0]));
        if (level >= 0 && word[31:0] !== level_word[level]) begin
          for (int l = 0; l < 1024; l++)
            if (written[l] && level_word[l] == word[31:0]) $display("  that word was written as level %0d", l);
          fail($sformatf("lane %0d bank %0d word %0d reads %08h, level %0d was written as %08h",
                         lane, bank, address, word[31:0], level, level_word[level]));
        end
      end
    end
    $display("FIGURE bank_access_cycles_max %0d", worst);

    // lookups forwarded into a hash bank whose last request was a probe
    // A depth-1 stack hashes to the slot of its level, and {22, 8} and {22, 9} first probe slots 52
    // and 53, so each page reaches one bank first through a forwarded lookup. That lookup must still
    // insert its stack and get a DEF. The probes between the pages leave bank 0 last serving a probe.
    run_three_stack_page(10'd52, 10'd22, 10'd8, "lookup forwarded to hash bank 1");

    // A probe only reads, so a second probe of the slot sees the same word. The page's band has
    // ended, so a probe that was taken for a lookup would claim the slot as free.
    probe(0, 4, 26, cycles, word);
    probe(1, 4, 26, cycles, again);
    if (word[63] !== 1'b1 || word[62:53] !== 10'd1 || word[9:0] !== 10'd52)
      fail($sformatf("hash slot 52 holds %016h, expected valid, band tag 1 and a fingerprint ending in slot 52", word));
    if (again !== word) fail($sformatf("hash slot 52 read %016h, then %016h", word, again));

    run_three_stack_page(10'd53, 10'd22, 10'd9, "lookup forwarded to hash bank 0");
  endtask

  // abort the page in progress and wait for the ABORT marker
  task automatic abort_page(input logic [31:0] control, input logic [6:0] allowed);
    int aborts;
    $display("%t: abort", $realtime);
    aborts = rx.aborts;
    rx.abort_allowed = 1;
    spi_write(RegControl, control | Abort);
    watch_output = 1;
    rx.last_transfer = $time;
    for (int i = 0; i < 20000 && rx.aborts == aborts; i++) @(negedge clk);
    if (rx.aborts == aborts) begin
      logic [31:0] status;
      spi_read(RegIrqStatus, status);
      fail($sformatf("no ABORT marker within 20000 cycles of the abort, %0d records of credit outstanding, IRQ_STATUS %08h",
                     rx.records_given - rx.records_received, status));
    end
    $display("%t: ABORT marker received", $realtime);
    watch_output = 0;
    check_irq_status(StatusAbortDone, allowed, "abort");
  endtask

  task automatic rerun(input string what);
    rx.load_words(int'(meta[1]));
    rx.defs_total = 0;
    feed(0, record_count);
    wait_output_done();
    settle_and_check();
    check_irq_status(StatusPageDone, 7'h00, what);
    $display("%s: page rerun matches", what);
  endtask

  task automatic wait_mid_page();
    watch_output = 1;
    rx.last_transfer = $time;
    while (rx.expected_index < rx.expected_count / 3 && feed_next < record_count / 2) @(negedge clk);
  endtask

  task automatic test_resets();
    logic [31:0] data;

    load_case("resets");
    rx.load_words(int'(meta[1]));

    // core reset alone
    feed(0, record_count);
    wait_mid_page();
    feed_halt();
    rx.discard = 1;
    $display("%t: core reset", $realtime);
    spi_write(RegControl, CoreReset);
    wait_clocks(20);
    hold_in_ready_low = 1;
    hold_out_valid_low = 1;
    wait_clocks(300);
    expect_register(RegControl, CoreReset, "core reset");
    hold_in_ready_low = 0;
    hold_out_valid_low = 0;
    spi_write(RegControl, 32'h0);
    rx.have_low = 0;
    // a core reset also clears the output port's credit, so the receiver starts its count again
    rx.reset_credit();
    abort_page(32'h0, StatusPageDone);
    rerun("core reset");

    // input port reset alone, bytes sent during it are ignored
    rx.load_words(int'(meta[1]));
    feed(0, record_count);
    wait_mid_page();
    rx.discard = 1;
    $display("%t: input port reset", $realtime);
    spi_write(RegControl, InReset);
    feed_abandon();
    wait_clocks(20);
    hold_in_ready_low = 1;
    wait_clocks(100);
    send_raw_bytes(8'h5A, 3);
    wait_clocks(100);
    hold_in_ready_low = 0;
    abort_page(InReset, StatusPageDone);
    spi_write(RegControl, 32'h0);
    // first byte in the first cycle in which in_ready shows the port out of reset
    seen_ready = 0;
    feed_first_fast = 1;
    rerun("input port reset");

    // output port reset alone, with a credit transition during it that must be ignored
    rx.load_words(int'(meta[1]));
    feed(0, record_count);
    wait_mid_page();
    rx.discard = 1;
    $display("%t: output port reset", $realtime);
    spi_write(RegControl, OutReset);
    wait_clocks(20);
    hold_out_valid_low = 1;
    rx.credit_auto = 0;
    wait_out_clocks(20);
    rx.credit_ghost = 1;
    wait_out_clocks(100);
    hold_out_valid_low = 0;
    spi_write(RegControl, 32'h0);
    rx.have_low = 0;
    // the port starts with no credit, so any record now breaks the credit count
    rx.reset_credit();
    wait_out_clocks(1000);
    rx.credit_auto = 1;
    feed_halt();
    abort_page(32'h0, StatusPageDone);
    rerun("output port reset");

    // a frame cut short writes nothing
    spi_write(RegIrqEnable, 32'h0000_002A);
    spi_frame(1'b0, RegIrqEnable, 32'h0000_0015, data, 47);
    expect_register(RegIrqEnable, 32'h0000_002A, "frame cut after 47 bits");
    spi_frame(1'b0, RegControl, CoreReset, data, 30);
    expect_register(RegControl, 32'h0, "frame cut after 30 bits");
    spi_write(RegIrqEnable, 32'h0);

    // rst_n mid-traffic, then a byte, a frame and a credit transition right after it
    rx.load_words(int'(meta[1]));
    feed(0, record_count);
    wait_mid_page();
    $display("%t: rst_n", $realtime);
    pulse_rst_n(1);
    read_config();
    for (int i = 0; i < 20000 && rx.records_received < 8; i++) @(negedge clk);
    if (rx.records_received < 8)
      fail($sformatf("only %0d records arrived on the credit transition made in the tenth cycle after rst_n",
                     rx.records_received));
    wait_out_clocks(2000);
    rx.credit_auto = 1;
    wait_output_done();
    settle_and_check();
    check_irq_status(StatusPageDone, 7'h00, "rst_n");
    $display("rst_n: page rerun matches");
  endtask

  task automatic wait_irq(input int bit_number, input string what);
    logic [31:0] data;
    int polls;
    watch_output = 0;
    polls = 0;
    while (irq !== 1'b1) begin
      wait_clocks(100);
      polls++;
      if (polls > 300) fail($sformatf("%s: irq never rose", what));
    end
    spi_read(RegIrqStatus, data);
    if (!data[bit_number]) fail($sformatf("%s: irq high with IRQ_STATUS %08h", what, data));
  endtask

  // after an overflow the output stops after the last complete group before it
  task automatic check_stop(input string what);
    longint transfers;
    do begin
      transfers = rx.transfers;
      wait_out_clocks(3000);
    end while (rx.transfers != transfers);
    $display("%s: overflow at row %0d x %0d, output stopped after %0d groups", what, meta[10], meta[11], rx.group_ends);
    if (rx.expected_index != rx.expected_count)
      fail($sformatf("%s: output stopped after %0d of %0d expected words", what, rx.expected_index, rx.expected_count));
  endtask

  task automatic run_overflow(input string name, input int bit_number);
    load_case(name);
    spi_write(RegIrqEnable, 32'h1 << bit_number);
    if (irq !== 1'b0) fail($sformatf("%s: irq is %b before the page", name, irq));
    feed(0, record_count);
    wait_irq(bit_number, name);
    check_stop(name);
    rx.discard = 1;
    abort_page(32'h0, StatusPageDone | 7'(1 << bit_number));
    if (irq !== 1'b0) fail($sformatf("%s: irq is %b after IRQ_STATUS was cleared", name, irq));
    spi_write(RegIrqEnable, 32'h0);
    wait_feed_done();
  endtask

  task automatic test_stacks();
    run_case("stacks1024");
    if (rx.defs_total != 1024) fail($sformatf("stacks1024: %0d DEFs, 1024 expected", rx.defs_total));
    run_overflow("stacks1025", IrqHashOverflow);
  endtask

  task automatic test_levelover();
    run_overflow("levelover", IrqLevelOverflow);
    run_case("levelover_next");
    run_case("levelswap");
    run_overflow("levelswap_over", IrqLevelOverflow);
  endtask

  task automatic test_comb();
    run_measured("comb", 0, 0);
    $display("FIGURE comb_crossings_per_cycle %0.3f", ratio(page_crossings, page_cycles));
  endtask

  task automatic test_unsorted();
    run_measured("unsorted", 1, 0);
    $display("FIGURE unsorted_slow_groups %0d", page_slow_groups);
    if (page_slow_groups != meta[3][31:0] || page_slow_groups == 0)
      fail($sformatf("unsorted: %0d slow groups, %0d predicted", page_slow_groups, meta[3]));
  endtask

  task automatic test_text();
    run_measured("text", 0, 1);
    $display("FIGURE text_crossings_per_cycle %0.3f", ratio(page_crossings, page_cycles));
    print_bank_requests("text_");
  endtask

  // index of the first record after the PAGE_END at or after first
  task automatic page_end_after(input int first, output int next);
    next = first;
    while (next < record_count && records[next][63:58] != 6'b000100) next++;
    if (next == record_count) fail($sformatf("no PAGE_END from record %0d on", first));
    next++;
  endtask

  // index of the expected word after the PAGE_END marker at or after first, of count words
  task automatic page_words_after(input int first, input int count, output int next);
    next = first;
    while (next < count && rx.expected[next] !== 32'hC800_0000) next++;
    if (next == count) fail($sformatf("no expected PAGE_END from word %0d on", first));
    next++;
  endtask

  // Each page holds records out of place. It must come out as the model draws it without them,
  // with the format error set after exactly the pages whose meta word (10 on) is not zero.
  task automatic run_misplaced(input string name);
    int first;
    int last;
    int page;
    int words;
    load_case(name);
    rx.defs_total = 0;
    words = rx.expected_count;
    first = 0;
    page = 0;
    while (first < record_count) begin
      page_end_after(first, last);
      page_words_after(rx.expected_index, words, rx.expected_count);
      feed(first, last);
      wait_output_done();
      settle_and_check();
      check_irq_status(StatusPageDone | (meta[10 + page] != 0 ? StatusFormatError : 7'h00), 7'h00,
                       $sformatf("%s page %0d", name, page));
      $display("case %s page %0d matches", name, page);
      first = last;
      page++;
    end
  endtask

  // Page A stalls behind a receiver that returns no credit while page B's PAGE_START waits in the
  // decoder for the core. The abort must end A and leave B whole.
  task automatic test_abort_next();
    int aborts;
    load_case("abort_next");
    page_words_after(0, rx.expected_count, rx.expected_index);
    rx.defs_total = 0;
    rx.credit_auto = 0;
    rx.discard = 1;
    rx.abort_allowed = 1;
    aborts = rx.aborts;
    feed(0, record_count);
    wait_feed_done();
    #(20us);
    $display("%t: abort with page B sent", $realtime);
    spi_write(RegControl, Abort);
    rx.credit_auto = 1;
    wait_output_done();
    settle_and_check();
    if (rx.aborts != aborts + 1) fail("abort_next: no ABORT marker ahead of page B");
    check_irq_status(StatusPageDone | StatusAbortDone, 7'h00, "abort_next");
    $display("case abort_next matches: page B complete after the ABORT marker");
  endtask

  task automatic test_twopage();
    spi_write(RegIrqEnable, 32'h1 << IrqPageDone);
    load_case("twopage");
    feed(0, record_count);
    wait_output_done();
    settle_and_check();
    if (irq !== 1'b1) fail("irq low after page done");
    check_irq_status(StatusPageDone, 7'h00, "twopage");
    wait_clocks(4);
    if (irq !== 1'b0) fail("irq stays high after page done was cleared");
    $display("case twopage matches: %0d groups, %0d bands, %0d pages, %0d DEFs", rx.group_ends, rx.band_ends,
             rx.page_ends, rx.defs_total);
    test_abort_next();
  endtask

  task automatic test_corner();
    run_measured("corner", 1, 0);
    $display("FIGURE corner_slow_groups %0d", page_slow_groups);
    if (page_slow_groups != meta[3][31:0])
      fail($sformatf("corner: %0d slow groups, %0d predicted", page_slow_groups, meta[3]));
  endtask

  task automatic test_bands();
    run_case("bands");
    if (rx.band_ends < 1100) fail($sformatf("only %0d bands", rx.band_ends));
  endtask

  // a page of three empty groups, built here: PAGE_START width 16, 3 groups, bands of 2
  task automatic small_page(input int start);
    records[start] = {6'b000001, 24'd0, 8'd2, 12'd3, 14'd16};
    for (int g = 0; g < 3; g++) records[start + 1 + g] = {6'b000011, 46'd0, 12'(g)};
    records[start + 4] = {6'b000100, 58'd0};
    rx.expected[0] = 32'hC000_0000;
    rx.expected[1] = 32'hC000_0001;
    rx.expected[2] = 32'hC400_0000;
    rx.expected[3] = 32'hC000_0002;
    rx.expected[4] = 32'hC400_0001;
    rx.expected[5] = 32'hC800_0000;
    rx.load_words(6);
  endtask

  task automatic test_spi();
    logic [6:0] unmapped [0:8] = '{7'h07, 7'h0D, 7'h0E, 7'h0F, 7'h16, 7'h1F, 7'h20, 7'h40, 7'h7F};
    logic [31:0] data;
    logic [31:0] cycles_first;
    logic [31:0] crossings_first;
    realtime start;
    realtime elapsed;

    expect_register(RegId, ChipId, "ID");
    if (sort_window != 8 || config_word[31:16] != 16'h0)
      fail($sformatf("CONFIG reads %08h: SORT_WINDOW %0d, expected 8 with bits [31:16] zero", config_word, sort_window));

    // read and write registers
    expect_register(RegControl, 32'h0, "CONTROL after reset");
    expect_register(RegIrqEnable, 32'h0, "IRQ_ENABLE after reset");
    expect_register(RegIrqStatus, 32'h0, "IRQ_STATUS after reset");
    spi_write(RegIrqEnable, 32'h7F);
    expect_register(RegIrqEnable, 32'h7F, "IRQ_ENABLE");
    spi_write(RegIrqEnable, 32'h2A);
    expect_register(RegIrqEnable, 32'h2A, "IRQ_ENABLE");
    spi_write(RegControl, CoreReset | InReset | OutReset);
    expect_register(RegControl, CoreReset | InReset | OutReset, "CONTROL");
    wait_clocks(20);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high with every domain in reset");
    spi_write(RegControl, InReset);
    expect_register(RegControl, InReset, "CONTROL");
    spi_write(RegControl, 32'h0);
    rx.reset_credit();
    expect_register(RegControl, 32'h0, "CONTROL");
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped address");

    // frames cut short by spi_cs_n
    spi_frame(1'b0, RegIrqEnable, 32'h15, data, 47);
    expect_register(RegIrqEnable, 32'h2A, "frame cut after 47 bits");
    spi_frame(1'b0, RegIrqEnable, 32'h15, data, 9);
    expect_register(RegIrqEnable, 32'h2A, "frame cut after 9 bits");
    spi_frame(1'b1, RegId, 32'h0, data, 20);
    spi_write(RegIrqEnable, 32'h0);
    expect_register(RegIrqEnable, 32'h0, "frame after a cut read");

    // format error, irq and write 1 to clear
    records[0] = {6'b000111, 58'd0};
    feed(0, 1);
    wait_feed_done();
    wait_clocks(100);
    expect_register(RegIrqStatus, 32'h1 << IrqFormatError, "format error");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
    spi_write(RegIrqEnable, 32'h1 << IrqFormatError);
    wait_clocks(4);
    if (irq !== 1'b1) fail("irq low with an enabled status bit set");
    spi_write(RegIrqStatus, 32'h0);
    expect_register(RegIrqStatus, 32'h1 << IrqFormatError, "IRQ_STATUS written with 0");
    spi_write(RegIrqStatus, ~(32'h1 << IrqFormatError));
    expect_register(RegIrqStatus, 32'h1 << IrqFormatError, "IRQ_STATUS written with 1 on other bits");
    spi_write(RegIrqStatus, 32'h1 << IrqFormatError);
    expect_register(RegIrqStatus, 32'h0, "IRQ_STATUS after write 1 to clear");
    wait_clocks(4);
    if (irq !== 1'b0) fail("irq high after its status bit was cleared");

    // counters hold between snapshots
    spi_write(RegSnapshot, 32'h0);
    start = $realtime;
    spi_read(RegSnapCycles, cycles_first);
    spi_read(RegSnapCrossings, crossings_first);
    wait_clocks(500);
    expect_register(RegSnapCycles, cycles_first, "SNAP_CYCLES without a new snapshot");
    spi_write(RegSnapshot, 32'h0);
    elapsed = $realtime - start;
    spi_read(RegSnapCycles, data);
    if (ratio(data - cycles_first, 32'd1) < 0.98 * elapsed / period_ns - 2.0
        || ratio(data - cycles_first, 32'd1) > 1.02 * elapsed / period_ns + 2.0)
      fail($sformatf("SNAP_CYCLES advanced %0d over %0.0f ns", data - cycles_first, elapsed));

    // a page without edges
    spi_write(RegIrqEnable, 32'h1 << IrqPageDone);
    small_page(0);
    feed(0, 5);
    wait_output_done();
    settle_and_check();
    if (irq !== 1'b1) fail("irq low after page done");
    expect_register(RegSnapCrossings, crossings_first, "SNAP_CROSSINGS before the next snapshot");
    spi_write(RegSnapshot, 32'h0);
    expect_register(RegSnapCrossings, crossings_first, "SNAP_CROSSINGS after a page without edges");
    check_irq_status(StatusPageDone, 7'h00, "page without edges");
    wait_clocks(4);
    if (irq !== 1'b0) fail("irq high after page done was cleared");

    // records out of their place in the page
    run_misplaced("misplaced_edge");
    run_misplaced("misplaced_group");

    // an abort between pages still ends with an ABORT marker
    abort_page(32'h0, 7'h00);
    expect_register(RegControl, 32'h0, "CONTROL after an abort");

    // reads with clk stopped return zero
    spi_write(RegIrqEnable, 32'h25);
    expect_register(RegConfig, 32'h0000_080C, "CONFIG before clk stops");
    clk_stopped = 1;
    @(negedge clk);
    #200;
    expect_register(RegId, 32'h0, "ID with clk stopped");
    expect_register(RegConfig, 32'h0, "CONFIG with clk stopped");
    expect_register(RegIrqEnable, 32'h0, "IRQ_ENABLE with clk stopped");
    expect_register(RegId, 32'h0, "second ID with clk stopped");
    clk_stopped = 0;
    expect_register(RegId, ChipId, "ID after clk restarts");
    expect_register(RegConfig, 32'h0000_080C, "CONFIG after clk restarts");
    expect_register(RegIrqEnable, 32'h25, "IRQ_ENABLE after clk restarts");
  endtask

  initial begin
    int gaps;
    int throttle;
    rx.enabled = 0;
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    void'(next_random());
    rx.random_state = random_state ^ 32'h5A5A_A5A5;

    // input gaps and credit throttling by test, overridable
    gaps = 0;
    throttle = 0;
    case (test_name)
      "resets", "offsets", "twopage", "levelover": gaps = 20;
      default: gaps = 0;
    endcase
    case (test_name)
      "offsets", "twopage", "stacks", "spi": throttle = 1;
      default: throttle = 0;
    endcase
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("throttle=%d", throttle));
    gap_percent = gaps;
    rx.credit_throttle = throttle != 0;
    rx.credit_capacity = throttle != 0 ? 8 : 32;
    void'($value$plusargs("credit=%d", rx.credit_capacity));
    $display("test %s, seed %0d, clk period %0.3f ns, input gaps %0d%%, credit throttle %0d, credit %0d records",
             test_name, seed, period_ns, gaps, throttle, rx.credit_capacity);

    start_chip();
    case (test_name)
      "workload": test_workload();
      "shallow": test_shallow();
      "overlap": test_overlap();
      "probe": test_probe();
      "resets": test_resets();
      "stacks": test_stacks();
      "comb": test_comb();
      "levelover": test_levelover();
      "unsorted": test_unsorted();
      "twopage": test_twopage();
      "spi": test_spi();
      "offsets": begin
        run_case("offsets");
        test_corner();
      end
      "bands": test_bands();
      "text": test_text();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
