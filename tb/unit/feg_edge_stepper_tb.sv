// Unit testbench of the decoder and the edge stepper

module feg_edge_stepper_tb;
  import feg_pkg::*;

  localparam int MAX_ROWS = 256;
  localparam int MAX_GROUPS = MAX_ROWS / 4;
  localparam int ALIVE_LIMIT = 500;
  localparam int RANGE_MARGIN = 3000;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $fatal(1, "bench failed");
  endtask

  //--------------------------------------------------------------------------
  // Decoder and stepper chain

  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [1:0]  cmd_kind;
  logic [63:0] cmd_data;
  logic        lw_valid;
  logic        lw_ready;
  logic [9:0]  lw_level;
  logic [31:0] lw_data;
  logic        lw_ack;
  logic        core_idle;
  logic        abort = 1'b0;
  logic        abort_reset = 1'b0;
  logic        datapath_rst;
  logic        level_cache_clear;
  logic        format_error;
  logic        decoder_idle;

  logic [3:0]       cx_valid;
  logic [3:0]       cx_ready;
  logic [3:0]       cx_row_end;
  logic [3:0]       cx_band_last;
  logic [3:0]       cx_page_last;
  logic [4*14-1:0]  cx_xl;
  logic [4*14-1:0]  cx_xr;
  logic [4*10-1:0]  cx_level;
  logic [3:0]       cx_dir;
  logic [13:0]      page_width;
  logic [1:0]       el_cs;
  logic [1:0]       el_we;
  logic [2*9-1:0]   el_addr;
  logic [2*64-1:0]  el_wdata;
  logic [2*64-1:0]  el_rdata;
  logic             slow_group;
  logic             list_overflow;
  logic             stepper_idle;

  feg_decoder decoder (
    .clk(clk),
    .rst(rst),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_data(cmd_data),
    .lw_valid(lw_valid),
    .lw_ready(lw_ready),
    .lw_level(lw_level),
    .lw_data(lw_data),
    .lw_ack(lw_ack),
    .core_idle(core_idle),
    .abort(abort),
    .level_cache_clear(level_cache_clear),
    .format_error(format_error),
    .idle(decoder_idle)
  );

  // the stepper is reset for a few cycles after an abort, the decoder is not
  assign datapath_rst = rst || abort_reset;

  feg_edge_stepper stepper (
    .clk(clk),
    .rst(datapath_rst),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_data(cmd_data),
    .cx_valid(cx_valid),
    .cx_ready(cx_ready),
    .cx_row_end(cx_row_end),
    .cx_band_last(cx_band_last),
    .cx_page_last(cx_page_last),
    .cx_xl(cx_xl),
    .cx_xr(cx_xr),
    .cx_level(cx_level),
    .cx_dir(cx_dir),
    .page_width(page_width),
    .el_cs(el_cs),
    .el_we(el_we),
    .el_addr(el_addr),
    .el_wdata(el_wdata),
    .el_rdata(el_rdata),
    .slow_group(slow_group),
    .list_overflow(list_overflow),
    .idle(stepper_idle)
  );

  assign core_idle = stepper_idle;

  // edge list memories, one cycle read latency, data held until the next read
  logic [63:0] list_mem [2][512];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (el_cs[p] && el_we[p]) begin
        list_mem[p][el_addr[p*9 +: 9]] <= el_wdata[p*64 +: 64];
      end else if (el_cs[p]) begin
        el_rdata[p*64 +: 64] <= list_mem[p][el_addr[p*9 +: 9]];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Record source

  logic [63:0] record_queue [$];
  int          gap_percent = 0;

  always @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (!rec_valid || rec_ready) begin
      if (record_queue.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
        rec_valid <= 1'b1;
        rec_data <= record_queue.pop_front();
      end else begin
        rec_valid <= 1'b0;
      end
    end
  end

  function automatic logic [63:0] page_start_record(input int width, input int groups, input int band);
    logic [63:0] record;
    record = '0;
    record[63:58] = 6'b000001;
    record[13:0] = 14'(width);
    record[25:14] = 12'(groups);
    record[33:26] = 8'(band);
    return record;
  endfunction

  function automatic logic [63:0] level_record(input int level, input int attributes);
    logic [63:0] record;
    record = '0;
    record[63:58] = 6'b000010;
    record[41:32] = 10'(level);
    record[22:0] = 23'(attributes);
    return record;
  endfunction

  function automatic logic [63:0] group_record(input int group);
    logic [63:0] record;
    record = '0;
    record[63:58] = 6'b000011;
    record[11:0] = 12'(group);
    return record;
  endfunction

  function automatic logic [63:0] page_end_record();
    logic [63:0] record;
    record = '0;
    record[63:58] = 6'b000100;
    return record;
  endfunction

  function automatic logic [63:0] edge_record(input int level, input int dir, input int j, input int count,
                                              input int x0, input int slope);
    logic [63:0] record;
    record = '0;
    record[63:62] = 2'b11;
    record[61:52] = 10'(level);
    record[51] = 1'(dir);
    record[50:49] = 2'(j);
    record[48:38] = 11'(count);
    record[37:16] = 22'(x0);
    record[15:0] = 16'(slope);
    return record;
  endfunction

  //--------------------------------------------------------------------------
  // Level writes and their acknowledges

  longint      acks_due [$];
  int          writes_outstanding = 0;
  logic [41:0] level_expected [$];
  int          cache_clears = 0;
  int          format_errors = 0;

  always @(posedge clk) begin
    if (rst) begin
      lw_ready <= 1'b0;
      lw_ack <= 1'b0;
    end else begin
      lw_ready <= $urandom_range(3, 0) != 0;
      lw_ack <= 1'b0;
      if (lw_valid && lw_ready) begin
        if (level_expected.size() == 0) begin
          fail("unexpected level write");
        end else if ({lw_level, lw_data} != level_expected[0]) begin
          fail($sformatf("level write %0d/%h, expected %0d/%h", lw_level, lw_data,
                         level_expected[0][41:32], level_expected[0][31:0]));
        end
        void'(level_expected.pop_front());
        acks_due.push_back(cycle + longint'($urandom_range(12, 2)));
        writes_outstanding = writes_outstanding + 1;
      end
      if (lw_ack) begin
        writes_outstanding = writes_outstanding - 1;
      end
      if (acks_due.size() > 0 && acks_due[0] <= cycle) begin
        lw_ack <= 1'b1;
        void'(acks_due.pop_front());
      end
      if (level_cache_clear) begin
        cache_clears = cache_clears + 1;
      end
      if (format_error) begin
        format_errors = format_errors + 1;
      end
    end
  end

  // ordering of commands against level writes
  int page_starts = 0;

  always @(posedge clk) begin
    if (!rst && cmd_valid && cmd_ready) begin
      if (cmd_kind == CMD_PAGE_START) begin
        page_starts = page_starts + 1;
        if (!stepper_idle) begin
          fail("PAGE_START passed while the core was busy");
        end
      end else if (writes_outstanding != 0 || lw_valid) begin
        fail("command passed before every level write was acknowledged");
      end
    end
  end

  //--------------------------------------------------------------------------
  // Reference crossings

  typedef logic [63:0] item_queue_t [$];

  logic [63:0] expected [MAX_ROWS][$];
  int          page_w;
  int          page_h;
  int          page_b;
  int          alive [MAX_GROUPS];
  bit          group_slow [MAX_GROUPS];
  int          decisions;
  int          slow_groups_seen;
  int          slow_groups_predicted;
  bit          checking;

  function automatic int clamp_pixel(input int value);
    int result;
    result = value;
    if (result < 0) begin
      result = 0;
    end
    if (result > page_w - 1) begin
      result = page_w - 1;
    end
    return result;
  endfunction

  function automatic logic [63:0] crossing_item(input int xl, input int xr, input int level, input int dir);
    logic [63:0] item;
    item = '0;
    item[38:25] = 14'(xl);
    item[24:11] = 14'(xr);
    item[10:1] = 10'(level);
    item[0] = 1'(dir);
    return item;
  endfunction

  // pixel range of one row of a line, written without the stepper's shortcuts
  function automatic void row_crossing(input int xt, input int slope, output int xl, output int xr);
    int xb;
    int low;
    int high;
    int ceiling;
    xb = xt + slope;
    low = (xt < xb) ? xt : xb;
    high = (xt < xb) ? xb : xt;
    xl = low >>> 8;
    ceiling = -((-high) >>> 8);
    xr = (ceiling - 1 > xl) ? ceiling - 1 : xl;
    xl = clamp_pixel(xl);
    xr = clamp_pixel(xr);
  endfunction

  task automatic add_reference(input int group, input int level, input int dir, input int j, input int count,
                               input int x0, input int slope);
    int row;
    int xl;
    int xr;
    for (int n = 0; n < count; n++) begin
      row = 4 * group + j + n;
      if (row >= 4 * page_h) begin
        break;
      end
      row_crossing(x0 + n * slope, slope, xl, xr);
      expected[row].push_back(crossing_item(xl, xr, level, dir));
    end
  endtask

  function automatic item_queue_t sorted_copy(input item_queue_t items);
    item_queue_t result;
    logic [63:0] value;
    int position;
    result = items;
    for (int i = 1; i < result.size(); i++) begin
      value = result[i];
      position = i;
      while (position > 0 && result[position - 1] > value) begin
        result[position] = result[position - 1];
        position = position - 1;
      end
      result[position] = value;
    end
    return result;
  endfunction

  //--------------------------------------------------------------------------
  // Lane models

  int          lane_rows [4];
  int          lane_window [4][$];
  int          lane_released [4];
  logic [63:0] lane_got [4][$];
  int          lane_last_xl [4];
  bit          lane_in_order [4];
  int          lane_ready_percent = 100;
  longint      crossings_taken = 0;

  task automatic lane_reset();
    for (int k = 0; k < 4; k++) begin
      lane_rows[k] = 0;
      lane_window[k].delete();
      lane_released[k] = -1;
      lane_got[k].delete();
      lane_last_xl[k] = -1;
      lane_in_order[k] = 1'b1;
    end
  endtask

  task automatic lane_take(input int k);
    int xl;
    int smallest;
    int row;
    item_queue_t got_sorted;
    item_queue_t want_sorted;
    bit band_last;
    bit page_last;
    if (cx_row_end[k]) begin
      row = 4 * lane_rows[k] + k;
      page_last = lane_rows[k] == page_h - 1;
      band_last = page_last || (lane_rows[k] % page_b == page_b - 1);
      if (checking) begin
        if (lane_rows[k] >= page_h) begin
          fail($sformatf("lane %0d: row end beyond the page", k));
        end
        if (cx_band_last[k] != band_last || cx_page_last[k] != page_last) begin
          fail($sformatf("lane %0d group %0d: flags band %0d page %0d, expected %0d %0d", k, lane_rows[k],
                         cx_band_last[k], cx_page_last[k], band_last, page_last));
        end
        got_sorted = sorted_copy(lane_got[k]);
        want_sorted = sorted_copy(expected[row]);
        for (int i = 0; i < got_sorted.size() && i < want_sorted.size(); i++) begin
          if (got_sorted[i] != want_sorted[i]) begin
            fail($sformatf("row %0d (%0d of %0d/%0d): crossing xl %0d xr %0d level %0d dir %0d, expected xl %0d xr %0d level %0d dir %0d",
                           row, i, got_sorted.size(), want_sorted.size(), got_sorted[i][38:25], got_sorted[i][24:11], got_sorted[i][10:1], got_sorted[i][0],
                           want_sorted[i][38:25], want_sorted[i][24:11], want_sorted[i][10:1], want_sorted[i][0]));
          end
        end
        if (got_sorted.size() != want_sorted.size()) begin
          fail($sformatf("row %0d: %0d crossings, expected %0d", row, got_sorted.size(), want_sorted.size()));
        end
        if (group_slow[lane_rows[k]] && !lane_in_order[k]) begin
          fail($sformatf("row %0d of an unsorted group arrived out of order", row));
        end
        expected[row].delete();
      end
      lane_rows[k] = lane_rows[k] + 1;
      lane_window[k].delete();
      lane_released[k] = -1;
      lane_got[k].delete();
      lane_last_xl[k] = -1;
      lane_in_order[k] = 1'b1;
    end else begin
      xl = int'(cx_xl[k*14 +: 14]);
      crossings_taken = crossings_taken + 1;
      if (xl < lane_released[k]) begin
        fail($sformatf("lane %0d group %0d: crossing at %0d arrived after %0d was released", k, lane_rows[k], xl,
                       lane_released[k]));
      end
      if (xl < lane_last_xl[k]) begin
        lane_in_order[k] = 1'b0;
      end
      lane_last_xl[k] = xl;
      lane_got[k].push_back(crossing_item(xl, int'(cx_xr[k*14 +: 14]), int'(cx_level[k*10 +: 10]), int'(cx_dir[k])));
      lane_window[k].push_back(xl);
      if (lane_window[k].size() == SORT_WINDOW) begin
        smallest = 0;
        for (int i = 1; i < lane_window[k].size(); i++) begin
          if (lane_window[k][i] < lane_window[k][smallest]) begin
            smallest = i;
          end
        end
        lane_released[k] = lane_window[k][smallest];
        lane_window[k].delete(smallest);
      end
    end
  endtask

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (datapath_rst) begin
        cx_ready[k] <= 1'b0;
      end else begin
        if (cx_valid[k] && cx_ready[k]) begin
          lane_take(k);
        end
        cx_ready[k] <= $urandom_range(99, 0) < lane_ready_percent;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Unsorted group prediction from the written list

  // list key: xg, or the x four rows down for a falling shallow edge
  function automatic int entry_key(input logic [63:0] entry);
    int slope;
    slope = int'($signed(entry[39:24]));
    if (slope <= -SHALLOW_SLOPE) begin
      return int'($signed(entry[23:0])) + 4 * slope;
    end
    return int'($signed(entry[23:0]));
  endfunction

  // A fed side entry goes ahead of the first released entry with a larger
  // key, so no written entry ahead of its position has a larger key, and two
  // fed at one position go smaller key first, the lower slot on a tie.
  function automatic bit feed_misplaced(input int list, input int count);
    int key [SIDE_EDGES];
    bit fed [SIDE_EDGES];
    for (int i = 0; i < SIDE_EDGES; i++) begin
      fed[i] = stepper.side_valid[i] && !stepper.side_fresh[i] && stepper.side_fed[i];
      key[i] = entry_key(stepper.side_next[i]);
    end
    for (int i = 0; i < SIDE_EDGES; i++) begin
      if (fed[i]) begin
        for (int a = 0; a < int'(stepper.side_next_position[i]) && a < count; a++) begin
          if (entry_key(list_mem[list][a]) > key[i]) begin
            return 1'b1;
          end
        end
        for (int j = 0; j < SIDE_EDGES; j++) begin
          if (fed[j] && j != i && stepper.side_next_position[j] == stepper.side_next_position[i]
              && stepper.side_next_rank[j] < stepper.side_next_rank[i] && (key[j] > key[i] || (key[j] == key[i] && j > i))) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // The lanes of the next group see the list with each side entry just ahead
  // of the list entry at the position it was fed at, entries sharing a
  // position in the order they were fed. A fresh entry goes on as it is, and
  // the others stepped, unless they end in this group.
  function automatic bit list_unsorted(input int list, input int count);
    logic [63:0] order [$];
    int best;
    bit taken [SIDE_EDGES];
    for (int i = 0; i < SIDE_EDGES; i++) begin
      taken[i] = !stepper.side_valid[i] || (!stepper.side_fresh[i] && !stepper.side_fed[i]);
    end
    order.delete();
    for (int a = 0; a <= count; a++) begin
      forever begin
        best = -1;
        for (int i = 0; i < SIDE_EDGES; i++) begin
          if (!taken[i] && int'(stepper.side_next_position[i]) == a && (best < 0 || stepper.side_next_rank[i] < stepper.side_next_rank[best])) begin
            best = i;
          end
        end
        if (best < 0) begin
          break;
        end
        order.push_back(stepper.side_fresh[best] ? stepper.side_entry[best] : stepper.side_next[best]);
        taken[best] = 1'b1;
      end
      if (a < count) begin
        order.push_back(list_mem[list][a]);
      end
    end
    for (int i = 0; i < SIDE_EDGES; i++) begin
      if (!taken[i]) begin
        $display("BENCH FAIL side entry %0d has position %0d past the list's %0d entries (cycle %0d)", i,
                 stepper.side_next_position[i], count, cycle);
        $fatal(1, "bench failed");
      end
    end
    return order_unsorted(order);
  endfunction

  function automatic bit order_unsorted(input logic [63:0] order [$]);
    int window [$];
    int released;
    int smallest;
    int xl;
    int xr;
    int j;
    int rows;
    int xg;
    int slope;
    bit unsorted;
    unsorted = 1'b0;
    for (int k = 0; k < 4; k++) begin
      window.delete();
      released = -1;
      for (int a = 0; a < order.size(); a++) begin
        j = int'(order[a][52:51]);
        rows = int'(order[a][50:40]);
        slope = int'($signed(order[a][39:24]));
        xg = int'($signed(order[a][23:0]));
        if (k >= j && k - j < rows) begin
          row_crossing(xg + k * slope, slope, xl, xr);
          if (xl < released) begin
            unsorted = 1'b1;
          end
          window.push_back(xl);
          if (window.size() == SORT_WINDOW) begin
            smallest = 0;
            for (int i = 1; i < window.size(); i++) begin
              if (window[i] < window[smallest]) begin
                smallest = i;
              end
            end
            released = window[smallest];
            window.delete(smallest);
          end
        end
      end
    end
    return unsorted;
  endfunction

  bit slow_check_pending = 1'b0;
  bit slow_predicted;

  always @(posedge clk) begin
    if (datapath_rst) begin
      slow_check_pending = 1'b0;
    end else begin
      if (slow_check_pending) begin
        if (slow_group != slow_predicted) begin
          fail($sformatf("group %0d: slow_group %0d, the bench predicts %0d", decisions - 1, slow_group,
                         slow_predicted));
        end
        slow_check_pending = 1'b0;
      end else if (slow_group) begin
        fail("slow_group pulse outside a group decision");
      end
      if (stepper.pass_done && stepper.pass_step && stepper.pass_write && !stepper.overflow_now) begin
        if (feed_misplaced(stepper.list_a ? 0 : 1, int'(stepper.count_b))) begin
          fail($sformatf("group %0d: a side entry was fed out of key order", decisions));
        end
        slow_predicted = list_unsorted(stepper.list_a ? 0 : 1, int'(stepper.count_b));
        if (decisions < MAX_GROUPS) begin
          group_slow[decisions] = slow_predicted;
        end
        decisions = decisions + 1;
        slow_check_pending = 1'b1;
        if (slow_predicted) begin
          slow_groups_predicted = slow_groups_predicted + 1;
        end
      end
      if (slow_group) begin
        slow_groups_seen = slow_groups_seen + 1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Throughput counters

  longint list_reads = 0;
  longint list_writes = 0;
  longint first_read = -1;
  longint last_read = -1;
  int     slice_reads = 0;
  int     peak_slice_reads = 0;

  always @(posedge clk) begin
    if (cycle % 64 == 0) begin
      if (slice_reads > peak_slice_reads) begin
        peak_slice_reads = slice_reads;
      end
      slice_reads = 0;
    end
    for (int p = 0; p < 2; p++) begin
      if (!rst && el_cs[p] && !el_we[p]) begin
        list_reads <= list_reads + 1;
        slice_reads = slice_reads + 1;
        if (first_read < 0) begin
          first_read = cycle;
        end
        last_read = cycle;
      end
    end
    if (!rst && el_cs != 2'b00 && (el_cs & el_we) != 2'b00) begin
      list_writes <= list_writes + 1;
    end
  end

  //--------------------------------------------------------------------------
  // Page building

  typedef struct packed {
    logic [9:0]  level;
    logic        dir;
    logic [1:0]  j;
    logic [10:0] count;
    logic [21:0] x0;
    logic [15:0] slope;
  } edge_t;

  edge_t group_edges [$];

  task automatic page_begin(input int width, input int groups, input int band, input int levels);
    int level;
    int attributes;
    page_w = width;
    page_h = groups;
    page_b = band;
    for (int r = 0; r < MAX_ROWS; r++) begin
      expected[r].delete();
    end
    for (int g = 0; g < MAX_GROUPS; g++) begin
      alive[g] = 0;
      group_slow[g] = 1'b0;
    end
    record_queue.push_back(page_start_record(width, groups, band));
    for (int i = 0; i < levels; i++) begin
      level = $urandom_range(1023, 0);
      attributes = $urandom_range(32'h7FFFFF, 0);
      record_queue.push_back(level_record(level, attributes));
      level_expected.push_back({10'(level), 9'b0, 23'(attributes)});
    end
  endtask

  // keep the line inside the 24-bit list coordinate and the list size
  function automatic int fit_count(input int group, input int j, input int count, input int x0, input int slope);
    int result;
    int limit;
    int last_group;
    result = count;
    if (slope > 0) begin
      limit = ((page_w + RANGE_MARGIN) * 256 - x0) / slope - 1;
    end else if (slope < 0) begin
      limit = (x0 + RANGE_MARGIN * 256) / (-slope) - 1;
    end else begin
      limit = 2047;
    end
    if (result > limit) begin
      result = limit;
    end
    if (result < 1) begin
      result = 1;
    end
    last_group = group + (j + result - 1) / 4;
    for (int g = group; g <= last_group && g < page_h; g++) begin
      if (alive[g] >= ALIVE_LIMIT) begin
        result = 0;
      end
    end
    return result;
  endfunction

  task automatic queue_edge(input int group, input int level, input int dir, input int j, input int count,
                            input int x0, input int slope);
    edge_t one;
    int last_group;
    if (count < 1) begin
      return;
    end
    last_group = group + (j + count - 1) / 4;
    for (int g = group; g <= last_group && g < page_h; g++) begin
      alive[g] = alive[g] + 1;
    end
    one.level = 10'(level);
    one.dir = 1'(dir);
    one.j = 2'(j);
    one.count = 11'(count);
    one.x0 = 22'(x0);
    one.slope = 16'(slope);
    group_edges.push_back(one);
    add_reference(group, level, dir, j, count, x0, slope);
  endtask

  // new edges of a group go out in x0 order
  task automatic emit_group(input int group);
    edge_t one;
    int position;
    for (int i = 1; i < group_edges.size(); i++) begin
      one = group_edges[i];
      position = i;
      while (position > 0 && group_edges[position - 1].x0 > one.x0) begin
        group_edges[position] = group_edges[position - 1];
        position = position - 1;
      end
      group_edges[position] = one;
    end
    record_queue.push_back(group_record(group));
    for (int i = 0; i < group_edges.size(); i++) begin
      one = group_edges[i];
      record_queue.push_back(edge_record(int'(one.level), int'(one.dir), int'(one.j), int'(one.count),
                                         int'(one.x0), int'($signed(one.slope))));
    end
    group_edges.delete();
  endtask

  task automatic random_edge(input int group, input int style);
    int j;
    int count;
    int x0;
    int slope;
    j = $urandom_range(3, 0);
    x0 = $urandom_range(page_w * 256 - 1, 0);
    case (style)
      0: begin
        slope = $urandom_range(51200, 0) - 25600;
        count = $urandom_range(200, 1);
      end
      1: begin
        slope = $urandom_range(25600, 12800);
        if ($urandom_range(1, 0) == 1) begin
          slope = -slope;
        end
        count = $urandom_range(4, 1);
      end
      default: begin
        slope = $urandom_range(512, 0) - 256;
        count = $urandom_range(200, 1);
      end
    endcase
    count = fit_count(group, j, count, x0, slope);
    queue_edge(group, $urandom_range(1023, 0), $urandom_range(1, 0), j, count, x0, slope);
  endtask

  task automatic random_page(input int density);
    int width;
    int groups;
    int choice;
    int new_edges;
    width = ($urandom_range(3, 0) == 0) ? $urandom_range(16383, 4000) : $urandom_range(4000, 16);
    groups = $urandom_range(24, 2);
    page_begin(width, groups, $urandom_range(6, 1), $urandom_range(6, 0));
    for (int g = 0; g < groups; g++) begin
      new_edges = $urandom_range(density, 0);
      for (int i = 0; i < new_edges; i++) begin
        choice = $urandom_range(9, 0);
        random_edge(g, choice < 6 ? 0 : (choice < 8 ? 1 : 2));
      end
      emit_group(g);
    end
    record_queue.push_back(page_end_record());
  endtask

  // Rotated rectangles: two near-horizontal and two steep sides each
  typedef struct packed {
    logic [31:0] row;
    logic [31:0] level;
    logic [31:0] dir;
    logic [31:0] count;
    logic [31:0] x0;
    logic [31:0] slope;
  } side_t;

  task automatic rectangle_page(input int rectangles);
    side_t sides [$];
    side_t one;
    int top_x;
    int top_y;
    int run;
    int drop;
    int shift;
    int depth;
    int level;
    int count;
    page_begin(2048, 24, 4, 0);
    for (int r = 0; r < rectangles; r++) begin
      top_y = $urandom_range(16, 0);
      top_x = $urandom_range(1100, 900);
      drop = $urandom_range(8, 3);
      run = $urandom_range(100 * drop, 30 * drop);
      shift = $urandom_range(20, 2);
      depth = $urandom_range(40, 12);
      level = $urandom_range(1023, 0);
      sides.push_back({32'(top_y), 32'(level), 32'd0, 32'(drop), 32'(top_x * 256), 32'(run * 256 / drop)});
      sides.push_back({32'(top_y), 32'(level), 32'd1, 32'(depth), 32'(top_x * 256), 32'(-shift * 256 / depth)});
      sides.push_back({32'(top_y + drop), 32'(level), 32'd1, 32'(depth), 32'((top_x + run) * 256),
                       32'(-shift * 256 / depth)});
      sides.push_back({32'(top_y + depth), 32'(level), 32'd0, 32'(drop), 32'((top_x - shift) * 256),
                       32'(run * 256 / drop)});
    end
    for (int g = 0; g < page_h; g++) begin
      for (int i = 0; i < sides.size(); i++) begin
        one = sides[i];
        if (int'(one.row) / 4 == g) begin
          count = fit_count(g, int'(one.row) % 4, int'(one.count), int'(one.x0), int'(one.slope));
          queue_edge(g, int'(one.level), int'(one.dir), int'(one.row) % 4, count, int'(one.x0), int'(one.slope));
        end
      end
      emit_group(g);
    end
    record_queue.push_back(page_end_record());
  endtask

  // a fan of lines from one point, so the x order of the rows turns over
  task automatic fan_page(input int lines);
    int slope;
    page_begin(2000, 6, 2, 1);
    for (int i = 0; i < lines; i++) begin
      slope = $urandom_range(15360, 0) - 7680;
      queue_edge(0, i, i % 2, 0, 16, 256000 + i * 128, slope);
    end
    emit_group(0);
    for (int g = 1; g < page_h; g++) begin
      emit_group(g);
    end
    record_queue.push_back(page_end_record());
  endtask

  // long, nearly vertical edges that stay in x order
  task automatic dense_page(input int lines);
    page_begin(4000, 16, 4, 2);
    for (int i = 0; i < lines; i++) begin
      queue_edge(0, i, i % 2, 0, 64, 4096 + i * 2048, $urandom_range(128, 0) - 64);
    end
    emit_group(0);
    for (int g = 1; g < page_h; g++) begin
      emit_group(g);
    end
    record_queue.push_back(page_end_record());
  endtask

  task automatic run_page(input string name, input int timeout);
    longint start;
    longint reads_before;
    int slow_before;
    start = cycle;
    reads_before = list_reads;
    slow_before = slow_groups_predicted;
    decisions = 0;
    checking = 1'b1;
    lane_reset();
    while (record_queue.size() > 0 || rec_valid || !decoder_idle || !stepper_idle || level_expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("%s: page did not finish", name));
      end
    end
    repeat (4) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      if (lane_rows[k] != page_h) begin
        fail($sformatf("%s: lane %0d got %0d row ends, expected %0d", name, k, lane_rows[k], page_h));
      end
    end
    for (int r = 0; r < 4 * page_h; r++) begin
      if (expected[r].size() != 0) begin
        fail($sformatf("%s: row %0d was never checked", name, r));
      end
    end
    if (decisions != page_h) begin
      fail($sformatf("%s: %0d group decisions, expected %0d", name, decisions, page_h));
    end
    if (page_width != 14'(page_w)) begin
      fail($sformatf("%s: page_width %0d, expected %0d", name, page_width, page_w));
    end
    $display("%s: W %0d H %0d B %0d, %0d cycles, %0d list reads, %0d unsorted groups", name, page_w, page_h,
             page_b, cycle - start, list_reads - reads_before, slow_groups_predicted - slow_before);
  endtask

  task automatic reset_chain();
    @(negedge clk);
    rst = 1'b1;
    record_queue.delete();
    level_expected.delete();
    acks_due.delete();
    writes_outstanding = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
  endtask

  //--------------------------------------------------------------------------
  // Decoder alone

  logic        unit_rec_valid = 1'b0;
  logic        unit_rec_ready;
  logic [63:0] unit_rec_data;
  logic        unit_cmd_valid;
  logic        unit_cmd_ready = 1'b0;
  logic [1:0]  unit_cmd_kind;
  logic [63:0] unit_cmd_data;
  logic        unit_lw_valid;
  logic        unit_lw_ready = 1'b0;
  logic [9:0]  unit_lw_level;
  logic [31:0] unit_lw_data;
  logic        unit_lw_ack = 1'b0;
  logic        unit_core_idle = 1'b0;
  logic        unit_abort = 1'b0;
  logic        unit_cache_clear;
  logic        unit_format_error;
  logic        unit_idle;

  feg_decoder unit_decoder (
    .clk(clk),
    .rst(rst),
    .rec_valid(unit_rec_valid),
    .rec_ready(unit_rec_ready),
    .rec_data(unit_rec_data),
    .cmd_valid(unit_cmd_valid),
    .cmd_ready(unit_cmd_ready),
    .cmd_kind(unit_cmd_kind),
    .cmd_data(unit_cmd_data),
    .lw_valid(unit_lw_valid),
    .lw_ready(unit_lw_ready),
    .lw_level(unit_lw_level),
    .lw_data(unit_lw_data),
    .lw_ack(unit_lw_ack),
    .core_idle(unit_core_idle),
    .abort(unit_abort),
    .level_cache_clear(unit_cache_clear),
    .format_error(unit_format_error),
    .idle(unit_idle)
  );

  int          unit_errors = 0;
  int          unit_clears = 0;
  int          unit_writes = 0;
  logic [63:0] unit_commands [$];
  logic [41:0] unit_levels [$];

  always @(posedge clk) begin
    if (!rst) begin
      if (unit_format_error) begin
        unit_errors = unit_errors + 1;
      end
      if (unit_cache_clear) begin
        unit_clears = unit_clears + 1;
      end
      if (unit_cmd_valid && unit_cmd_ready) begin
        unit_commands.push_back({unit_cmd_kind, unit_cmd_data[61:0]});
        if (unit_cmd_kind == CMD_PAGE_START && unit_clears == 0) begin
          fail("decoder: PAGE_START passed before the level cache clear");
        end
      end
      if (unit_lw_valid && unit_lw_ready) begin
        unit_levels.push_back({unit_lw_level, unit_lw_data});
        unit_writes = unit_writes + 1;
      end
    end
  end

  // stimulus changes on the falling edge, away from the sampling edge
  task automatic unit_send(input logic [63:0] record);
    int waited;
    @(negedge clk);
    unit_rec_valid = 1'b1;
    unit_rec_data = record;
    #1;
    waited = 0;
    while (!unit_rec_ready) begin
      @(negedge clk);
      #1;
      waited = waited + 1;
      if (waited > 200) begin
        fail("decoder: record not taken");
      end
    end
    @(posedge clk);
    #1;
    unit_rec_valid = 1'b0;
  endtask

  task automatic unit_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic unit_expect_command(input logic [1:0] kind, input logic [63:0] record);
    if (unit_commands.size() == 0) begin
      fail($sformatf("decoder: no command, expected kind %0d", kind));
    end
    if (unit_commands[0] != {kind, record[61:0]}) begin
      fail($sformatf("decoder: command %h, expected %h", unit_commands[0], {kind, record[61:0]}));
    end
    void'(unit_commands.pop_front());
  endtask

  task automatic decoder_test();
    logic [63:0] start_record;
    logic [63:0] edge_one;
    int errors_before;

    unit_rec_valid = 1'b0;
    unit_cmd_ready = 1'b1;
    unit_lw_ready = 1'b1;
    unit_lw_ack = 1'b0;
    unit_core_idle = 1'b0;
    unit_abort = 1'b0;
    unit_wait(2);

    // PAGE_START waits for the core
    start_record = page_start_record(640, 3, 2);
    unit_send(start_record);
    unit_wait(20);
    if (unit_commands.size() != 0 || unit_clears != 0) begin
      fail("decoder: PAGE_START passed while the core was busy");
    end
    if (unit_idle) begin
      fail("decoder: idle while holding a record");
    end
    unit_core_idle = 1'b1;
    unit_wait(4);
    if (unit_clears != 1) begin
      fail($sformatf("decoder: %0d level cache clears, expected 1", unit_clears));
    end
    unit_expect_command(CMD_PAGE_START, start_record);

    // level writes hold GROUP 0 until every acknowledge is back
    unit_send(level_record(5, 'h12345));
    unit_send(level_record(1023, 'h7FFFFF));
    unit_send(level_record(0, 1));
    unit_send(group_record(0));
    unit_wait(30);
    if (unit_writes != 3) begin
      fail($sformatf("decoder: %0d level writes, expected 3", unit_writes));
    end
    if (unit_levels[0] != {10'd5, 32'h12345} || unit_levels[1] != {10'd1023, 32'h7FFFFF} ||
        unit_levels[2] != {10'd0, 32'h1}) begin
      fail("decoder: level write fields");
    end
    if (unit_commands.size() != 0) begin
      fail("decoder: GROUP passed before the level writes were acknowledged");
    end
    repeat (2) begin
      unit_lw_ack = 1'b1;
      @(negedge clk);
      unit_lw_ack = 1'b0;
      unit_wait(5);
    end
    if (unit_commands.size() != 0) begin
      fail("decoder: GROUP passed with one acknowledge missing");
    end
    unit_lw_ack = 1'b1;
    @(negedge clk);
    unit_lw_ack = 1'b0;
    unit_wait(4);
    unit_expect_command(CMD_GROUP, group_record(0));

    // edges, a late level record and format errors
    edge_one = edge_record(77, 1, 2, 300, 123456, -1234);
    unit_send(edge_one);
    errors_before = unit_errors;
    unit_send(64'h4000_0000_0000_0000);
    unit_send(64'h8000_0000_0000_0000);
    unit_send(64'h0000_0000_0000_0000);
    unit_send(64'h1400_0000_0000_0000);
    unit_send(64'h3C00_0000_0000_0000);
    unit_send(level_record(9, 1));
    unit_send(page_end_record());
    unit_wait(4);
    if (unit_errors - errors_before != 6) begin
      fail($sformatf("decoder: %0d format errors, expected 6", unit_errors - errors_before));
    end
    unit_expect_command(CMD_EDGE, edge_one);
    unit_expect_command(CMD_PAGE_END, page_end_record());
    if (unit_commands.size() != 0 || unit_writes != 3) begin
      fail("decoder: a bad record was passed on");
    end

    // records outside a page
    errors_before = unit_errors;
    unit_send(edge_one);
    unit_send(group_record(1));
    unit_wait(4);
    if (unit_errors - errors_before != 2 || unit_commands.size() != 0) begin
      fail("decoder: records outside a page were not rejected");
    end

    // abort drops everything up to the next PAGE_START
    unit_send(start_record);
    unit_wait(3);
    unit_expect_command(CMD_PAGE_START, start_record);
    unit_cmd_ready = 1'b0;
    unit_send(group_record(0));
    unit_send(edge_one);
    unit_wait(2);
    unit_abort = 1'b1;
    @(negedge clk);
    unit_abort = 1'b0;
    unit_cmd_ready = 1'b1;
    errors_before = unit_errors;
    unit_send(edge_one);
    unit_send(level_record(3, 3));
    unit_send(64'h4000_0000_0000_0000);
    unit_send(page_end_record());
    unit_wait(6);
    if (unit_commands.size() != 0 || unit_errors != errors_before || unit_writes != 3) begin
      fail("decoder: records after an abort were not dropped");
    end
    if (!unit_idle) begin
      fail("decoder: not idle after dropping");
    end
    unit_clears = 0;
    unit_send(start_record);
    unit_send(group_record(0));
    unit_wait(4);
    if (unit_clears != 1) begin
      fail("decoder: no level cache clear after the abort");
    end
    unit_expect_command(CMD_PAGE_START, start_record);
    unit_expect_command(CMD_GROUP, group_record(0));
    if (!unit_idle) begin
      fail("decoder: not idle at the end");
    end
    $display("decoder: classes, format errors, level writes, core idle and abort checked");
  endtask

  task automatic unit_ack();
    unit_lw_ack = 1'b1;
    @(negedge clk);
    unit_lw_ack = 1'b0;
  endtask

  task automatic unit_expect_quiet(input int errors_before, input string what);
    if (unit_commands.size() != 0 || unit_errors != errors_before) begin
      fail($sformatf("decoder: %s: %0d commands left, %0d format errors", what, unit_commands.size(),
                     unit_errors - errors_before));
    end
  endtask

  // Every record out of its place in the page is dropped with a format error. A PAGE_END before
  // the last group is passed on, since the stepper then runs the rest of the page without new edges.
  task automatic decoder_order_test();
    logic [63:0] start_record;
    logic [63:0] stray_edge;
    logic [63:0] edge_two;
    int errors_before;
    int writes_before;

    start_record = page_start_record(64, 3, 1);
    stray_edge = edge_record(4, 1, 0, 3, 30 * 256, 0);
    edge_two = edge_record(3, 0, 1, 5, 20 * 256, 0);
    unit_cmd_ready = 1'b1;
    unit_core_idle = 1'b1;
    unit_commands.delete();
    errors_before = unit_errors;
    writes_before = unit_writes;
    unit_send(start_record);
    unit_send(stray_edge);
    unit_send(level_record(4, 5));
    unit_wait(4);
    unit_ack();
    unit_send(group_record(1));
    unit_send(group_record(0));
    unit_send(group_record(0));
    unit_send(group_record(5));
    unit_send(edge_two);
    unit_send(level_record(6, 6));
    unit_send(group_record(1));
    unit_send(group_record(2));
    unit_send(group_record(3));
    unit_send(group_record(2));
    unit_send(edge_two);
    unit_send(page_end_record());
    unit_wait(4);
    if (unit_errors - errors_before != 7) begin
      fail($sformatf("decoder: %0d format errors for 7 records out of place", unit_errors - errors_before));
    end
    if (unit_writes - writes_before != 1 || unit_levels[$] != {10'd4, 32'd5}) begin
      fail("decoder: the level record after a stray EDGE was not written");
    end
    unit_expect_command(CMD_PAGE_START, start_record);
    unit_expect_command(CMD_GROUP, group_record(0));
    unit_expect_command(CMD_EDGE, edge_two);
    unit_expect_command(CMD_GROUP, group_record(1));
    unit_expect_command(CMD_GROUP, group_record(2));
    unit_expect_command(CMD_EDGE, edge_two);
    unit_expect_command(CMD_PAGE_END, page_end_record());
    unit_expect_quiet(errors_before + 7, "page order");

    // PAGE_END after group 0 of 3
    unit_send(start_record);
    unit_send(group_record(0));
    unit_send(page_end_record());
    unit_wait(4);
    unit_expect_command(CMD_PAGE_START, start_record);
    unit_expect_command(CMD_GROUP, group_record(0));
    unit_expect_command(CMD_PAGE_END, page_end_record());
    unit_expect_quiet(errors_before + 7, "early PAGE_END");
    $display("decoder: records out of place dropped with a format error");
  endtask

  // A PAGE_START that has left the input FIFO survives an abort: held for a busy core inside a
  // page, held in the cycle the core goes idle, and taken from the FIFO in the abort cycle.
  task automatic decoder_abort_test();
    logic [63:0] start_record;
    logic [63:0] next_record;
    logic [63:0] edge_one;
    int errors_before;
    int clears_before;

    start_record = page_start_record(64, 2, 1);
    next_record = page_start_record(96, 1, 1);
    edge_one = edge_record(3, 1, 0, 4, 10 * 256, 0);
    unit_cmd_ready = 1'b1;
    unit_core_idle = 1'b1;
    unit_commands.delete();
    errors_before = unit_errors;

    // a PAGE_START inside a page waits for the core
    unit_send(start_record);
    unit_send(group_record(0));
    unit_core_idle = 1'b0;
    unit_send(next_record);
    unit_wait(20);
    unit_expect_command(CMD_PAGE_START, start_record);
    unit_expect_command(CMD_GROUP, group_record(0));
    unit_expect_quiet(errors_before, "PAGE_START inside a page");
    clears_before = unit_clears;
    unit_abort = 1'b1;
    @(negedge clk);
    unit_abort = 1'b0;
    unit_wait(4);
    unit_core_idle = 1'b1;
    unit_send(group_record(0));
    unit_send(edge_one);
    unit_send(page_end_record());
    unit_wait(4);
    if (unit_clears != clears_before + 1) begin
      fail("decoder: the PAGE_START held at the abort did not start its page");
    end
    unit_expect_command(CMD_PAGE_START, next_record);
    unit_expect_command(CMD_GROUP, group_record(0));
    unit_expect_command(CMD_EDGE, edge_one);
    unit_expect_command(CMD_PAGE_END, page_end_record());
    unit_expect_quiet(errors_before, "PAGE_START held at an abort");

    // abort in the cycle the core goes idle
    unit_core_idle = 1'b0;
    unit_send(next_record);
    unit_wait(5);
    unit_abort = 1'b1;
    unit_core_idle = 1'b1;
    @(negedge clk);
    unit_abort = 1'b0;
    unit_send(group_record(0));
    unit_send(page_end_record());
    unit_wait(4);
    unit_expect_command(CMD_PAGE_START, next_record);
    unit_expect_command(CMD_GROUP, group_record(0));
    unit_expect_command(CMD_PAGE_END, page_end_record());
    unit_expect_quiet(errors_before, "abort as the core goes idle");

    // the head passes an edge on in the abort cycle and takes the next PAGE_START
    unit_send(start_record);
    unit_wait(3);
    unit_cmd_ready = 1'b0;
    unit_send(group_record(0));
    unit_send(edge_one);
    @(negedge clk);
    unit_rec_valid = 1'b1;
    unit_rec_data = next_record;
    unit_wait(3);
    unit_abort = 1'b1;
    unit_cmd_ready = 1'b1;
    #1;
    if (!unit_rec_ready) begin
      fail("decoder: the head did not move in the abort cycle");
    end
    @(posedge clk);
    #1;
    unit_rec_valid = 1'b0;
    @(negedge clk);
    unit_abort = 1'b0;
    unit_commands.delete();
    unit_send(group_record(0));
    unit_send(page_end_record());
    unit_wait(4);
    unit_expect_command(CMD_PAGE_START, next_record);
    unit_expect_command(CMD_GROUP, group_record(0));
    unit_expect_command(CMD_PAGE_END, page_end_record());
    unit_expect_quiet(errors_before, "PAGE_START taken in the abort cycle");
    $display("decoder: PAGE_START kept through aborts");
  endtask

  //--------------------------------------------------------------------------
  // List overflow

  task automatic overflow_test();
    int pulses;
    longint start;
    checking = 1'b0;
    lane_reset();
    page_begin(4000, 4, 4, 0);
    for (int i = 0; i < 300; i++) begin
      queue_edge(0, i, 1, 0, 40, 2560 + i * 2560, 0);
    end
    emit_group(0);
    for (int i = 0; i < 300; i++) begin
      queue_edge(1, i, 0, 0, 20, 3840 + i * 2560, 0);
    end
    emit_group(1);
    emit_group(2);
    emit_group(3);
    record_queue.push_back(page_end_record());
    pulses = 0;
    start = cycle;
    while (pulses == 0) begin
      @(posedge clk);
      if (list_overflow) begin
        pulses = pulses + 1;
      end
      if (cycle - start > 20000) begin
        fail("overflow: no list_overflow pulse");
      end
    end
    if (stepper.count_b != 512) begin
      fail($sformatf("overflow: raised at entry %0d", stepper.count_b));
    end
    repeat (300) begin
      @(posedge clk);
      if (list_overflow) begin
        pulses = pulses + 1;
      end
      if (stepper_idle || (cmd_valid && cmd_ready)) begin
        fail("overflow: the stepper went on after the overflow");
      end
    end
    if (pulses != 1) begin
      fail($sformatf("overflow: %0d pulses", pulses));
    end
    $display("overflow: list_overflow on the 513th entry, stepper held");
    reset_chain();
  endtask

  //--------------------------------------------------------------------------
  // Abort in the middle of a page

  task automatic abort_test();
    longint start;
    int leftover;
    checking = 1'b1;
    decisions = 0;
    lane_reset();
    gap_percent = 10;
    lane_ready_percent = 70;
    page_begin(1200, 20, 3, 2);
    for (int g = 0; g < page_h; g++) begin
      for (int i = 0; i < 15; i++) begin
        random_edge(g, i % 3);
      end
      emit_group(g);
    end
    record_queue.push_back(page_end_record());
    start = cycle;
    while (decisions < 3) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail("abort: the page did not get going");
      end
    end

    // the rest of the page must be dropped by the decoder
    @(negedge clk);
    abort = 1'b1;
    abort_reset = 1'b1;
    checking = 1'b0;
    @(negedge clk);
    abort = 1'b0;
    repeat (3) @(negedge clk);
    abort_reset = 1'b0;
    level_expected.delete();
    leftover = record_queue.size();
    if (leftover == 0) begin
      fail("abort: nothing left of the page to drop");
    end
    random_page(20);
    run_page($sformatf("after abort (%0d records dropped)", leftover), 400000);
  endtask

  //--------------------------------------------------------------------------
  // Dense page throughput, in edges (so crossings into each lane) a cycle

  task automatic dense_run(input string name, input int ready_percent, output real rate);
    longint reads_before;
    longint writes_before;
    longint crossings_before;
    longint span;
    lane_ready_percent = ready_percent;
    dense_page(480);
    reads_before = list_reads;
    writes_before = list_writes;
    crossings_before = crossings_taken;
    first_read = -1;
    peak_slice_reads = 0;
    run_page(name, 40000);
    span = last_read - first_read + 1;
    rate = real'(crossings_taken - crossings_before) / 4.0 / real'(span);
    $display("%s: %0d edge reads and %0d writes, %0d crossings, %0d cycles from the first read to the last", name,
             list_reads - reads_before, list_writes - writes_before, crossings_taken - crossings_before, span);
    $display("%s: sustained %0.3f edges a cycle (%0.3f reads a cycle), peak %0d reads in 64 cycles", name, rate,
             real'(list_reads - reads_before) / real'(span), peak_slice_reads);
    if (slow_groups_predicted != 0 || slow_groups_seen != 0) begin
      fail($sformatf("%s: the dense page took the unsorted path", name));
    end
  endtask

  //--------------------------------------------------------------------------
  // Sequence

  initial begin
    #20000000;
    fail("watchdog");
  end

  initial begin
    longint start;
    longint reads_before;
    longint writes_before;
    longint crossings_before;
    int slow_before;
    real rate;

    rst = 1'b1;
    checking = 1'b0;
    slow_groups_seen = 0;
    slow_groups_predicted = 0;
    lane_reset();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    decoder_test();
    decoder_order_test();
    decoder_abort_test();

    // dense page at full rate, then with lanes that take one crossing in 1.5 cycles
    gap_percent = 0;
    dense_run("dense", 100, rate);
    if (rate < 0.7) begin
      fail($sformatf("dense: %0.3f crossings a cycle into each lane, below 0.7", rate));
    end
    dense_run("dense, lanes at 2/3", 67, rate);

    // random pages with lane back-pressure and input gaps
    for (int page = 0; page < 12; page++) begin
      gap_percent = $urandom_range(60, 0);
      lane_ready_percent = $urandom_range(100, 30);
      random_page(page % 3 == 2 ? 60 : 20);
      run_page($sformatf("random %0d", page), 400000);
    end

    // pages that need the unsorted path
    slow_before = slow_groups_seen;
    fan_page(48);
    run_page("fan", 200000);
    for (int page = 0; page < 3; page++) begin
      lane_ready_percent = $urandom_range(100, 40);
      rectangle_page(60);
      run_page($sformatf("rectangles %0d", page), 400000);
    end
    if (slow_groups_seen == slow_before) begin
      fail("no page took the unsorted path");
    end
    if (slow_groups_seen != slow_groups_predicted) begin
      fail($sformatf("%0d unsorted groups, the bench predicts %0d", slow_groups_seen, slow_groups_predicted));
    end

    abort_test();

    overflow_test();

    // a page after the reset
    random_page(20);
    run_page("after reset", 400000);

    if (format_errors != 0) begin
      fail($sformatf("%0d format errors on well-formed pages", format_errors));
    end
    if (cache_clears != page_starts) begin
      fail($sformatf("%0d level cache clears for %0d pages", cache_clears, page_starts));
    end
    $display("pages %0d, unsorted groups %0d, crossings %0d", page_starts, slow_groups_seen, crossings_taken);
    $display("BENCH PASS");
    $finish;
  end

endmodule
