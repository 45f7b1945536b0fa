// Unit testbench of the row lane
module feg_lane_tb;
  import feg_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  logic        cx_valid;
  logic        cx_ready;
  logic        cx_row_end;
  logic        cx_band_last;
  logic        cx_page_last;
  logic [13:0] cx_xl;
  logic [13:0] cx_xr;
  logic [9:0]  cx_level;
  logic        cx_dir;
  logic [13:0] page_width;
  logic        level_cache_clear;
  logic        band_go;
  logic        rq_valid;
  logic        rq_ready;
  logic [1:0]  rq_kind;
  logic [2:0]  rq_bank;
  logic [9:0]  rq_addr;
  logic [52:0] rq_fp;
  logic        lv_valid;
  logic [31:0] lv_data;
  logic        hs_valid;
  logic [9:0]  hs_id;
  logic        hs_new;
  logic        hs_overflow;
  logic [63:0] hs_data;
  logic        df_valid;
  logic        df_ready;
  logic [31:0] df_data;
  logic        df_last;
  logic        sp_valid;
  logic        sp_ready;
  logic        sp_row_end;
  logic        sp_band_last;
  logic        sp_page_last;
  logic        sp_background;
  logic [9:0]  sp_id;
  logic [13:0] sp_x;
  logic        probe_start;
  logic [2:0]  probe_bank;
  logic [9:0]  probe_addr;
  logic        probe_busy;
  logic        probe_done;
  logic [7:0]  probe_cycles;
  logic [63:0] probe_data;
  logic        crossing_taken;
  logic        level_overflow;
  logic        hash_overflow;
  logic        idle;

  int probe_hold;
  logic ready_draw;

  feg_lane #(.LANE(0)) dut (.*);

  // the crossbar may refuse a probe for a number of cycles after its load
  assign rq_ready = ready_draw && !(rq_valid && rq_kind == REQ_PROBE && probe_hold > 0);

  // ---------------------------------------------------------------------------------------
  // bench state

  typedef struct packed {
    logic        row_end;
    logic        band_last;
    logic        page_last;
    logic [13:0] xl;
    logic [13:0] xr;
    logic [9:0]  level;
    logic        dir;
  } item_t;

  int unsigned cycle;
  int errors;
  logic [31:0] level_word [1024];
  int level_pool [$];
  int clip_pool [$];

  item_t drive_queue [$];
  int drive_percent;
  int taken_count;
  int taken_pulses;

  // expected output of the lane, in order
  int expect_kind [$];     // 0 span, 1 row end
  int expect_x [$];
  string expect_stack [$];
  int expect_flags [$];
  bit check_spans;
  item_t release_expect [$];
  int releases_seen;
  int spans_seen;
  int row_ends_seen;

  // crossbar model
  int ready_percent;
  int level_extra_percent;
  int level_due [$];
  logic [31:0] level_answer [$];
  int last_level_due;
  int hash_due;
  bit hash_busy;
  logic [9:0] hash_answer_id;
  bit hash_answer_new;
  bit hash_answer_overflow;
  logic [63:0] hash_answer_data;
  bit hash_answer_probe;
  bit hash_overflow_next;
  int hash_latency_max;
  int next_id;
  int id_by_fp [logic [52:0]];
  logic [52:0] fp_by_id [int];
  bit new_by_id [int];
  string stack_by_id [int];
  int hash_lookups;

  // packer model
  int out_ready_percent;
  bit def_open;
  int def_id;
  int def_depth;
  int def_levels [$];
  int def_records_left;

  // bands
  bit band_pending;
  int band_delay;
  int band_gap_max;

  bit violation_sent;
  int overflow_pulses;
  int hash_overflow_pulses;

  function automatic int rand_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
  endfunction

  // ---------------------------------------------------------------------------------------
  // attributes

  function automatic logic [31:0] make_word(int operation, int opacity, bit even_odd, bit clip_enable, int link);
    logic [31:0] word;
    word = '0;
    word[0] = even_odd;
    word[3:1] = 3'(operation);
    word[11:4] = 8'(opacity);
    word[21:12] = 10'(link);
    word[22] = clip_enable;
    return word;
  endfunction

  function automatic bit is_clip(int level);
    return level_word[level][3:1] == 3'd4;
  endfunction

  function automatic bit is_opaque(int level);
    logic [2:0] operation;
    operation = level_word[level][3:1];
    return operation == 3'd1 || ((operation == 3'd0 || operation >= 3'd5) && level_word[level][11:4] == 8'hFF);
  endfunction

  function automatic void random_levels(int count, int clips);
    int level;
    int pick;
    level_pool.delete();
    clip_pool.delete();
    for (int i = 0; i < 1024; i++) begin
      level_word[i] = make_word(0, 255, 1'b0, 1'b0, 0);
    end
    while (level_pool.size() < count) begin
      level = rand_range(0, 1023);
      pick = 0;
      foreach (level_pool[k]) begin
        if (level_pool[k] == level) begin
          pick = 1;
        end
      end
      if (pick == 0) begin
        level_pool.push_back(level);
      end
    end
    for (int i = 0; i < clips; i++) begin
      clip_pool.push_back(level_pool[i]);
      level_word[level_pool[i]] = make_word(4, rand_range(0, 255), 1'($urandom_range(1)), 1'b0, 0);
    end
    for (int i = clips; i < count; i++) begin
      int operation;
      int opacity;
      int draw;
      bit clip_enable;
      int link;
      draw = rand_range(0, 99);
      if (draw < 40) begin
        operation = 0;
        opacity = 255;
      end else if (draw < 55) begin
        operation = 0;
        opacity = rand_range(0, 254);
      end else if (draw < 70) begin
        operation = 1;
        opacity = rand_range(0, 255);
      end else if (draw < 80) begin
        operation = 2;
        opacity = 255;
      end else if (draw < 88) begin
        operation = 3;
        opacity = 255;
      end else begin
        operation = rand_range(5, 7);
        opacity = (rand_range(0, 1) == 1) ? 255 : rand_range(0, 254);
      end
      clip_enable = rand_range(0, 99) < 25;
      if (clips > 0 && rand_range(0, 3) != 0) begin
        link = clip_pool[rand_range(0, clips - 1)];
      end else begin
        link = level_pool[rand_range(0, count - 1)];
      end
      if (!clip_enable && rand_range(0, 1) == 1) begin
        link = rand_range(0, 1023);
      end
      level_word[level_pool[i]] = make_word(operation, opacity, rand_range(0, 99) < 30, clip_enable, link);
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // reference: the visible stack of every pixel from the coverage definition

  function automatic string stack_text(int levels [$]);
    string text;
    text = "";
    foreach (levels[k]) begin
      text = (k == 0) ? $sformatf("%0d", levels[k]) : $sformatf("%s,%0d", text, levels[k]);
    end
    return text;
  endfunction

  function automatic void expect_row(item_t row [$], int width, bit band_last, bit page_last);
    int levels [$];
    bit seen [1024];
    bit covers [1024];
    string previous;
    string current;
    int stack [$];
    int sum;
    bit touched;
    bit is_inside;
    int level;

    foreach (row[k]) begin
      if (!seen[row[k].level]) begin
        seen[row[k].level] = 1'b1;
        levels.push_back(int'(row[k].level));
      end
    end
    levels.rsort();

    previous = "";
    for (int p = 0; p < width; p++) begin
      foreach (levels[n]) begin
        level = levels[n];
        sum = 0;
        touched = 1'b0;
        foreach (row[k]) begin
          if (int'(row[k].level) == level) begin
            if (int'(row[k].xl) <= p && p <= int'(row[k].xr)) begin
              touched = 1'b1;
            end
            if (int'(row[k].xl) < p) begin
              sum += row[k].dir ? 1 : -1;
            end
          end
        end
        is_inside = level_word[level][0] ? (sum % 2 != 0) : (sum != 0);
        covers[level] = touched || is_inside;
      end

      stack.delete();
      foreach (levels[n]) begin
        level = levels[n];
        if (covers[level] && !is_clip(level) && (!level_word[level][22] || covers[level_word[level][21:12]])) begin
          stack.push_back(level);
          if (is_opaque(level)) begin
            break;
          end
        end
      end
      current = stack_text(stack);
      if (current != previous) begin
        expect_kind.push_back(0);
        expect_x.push_back(p);
        expect_stack.push_back(current);
        expect_flags.push_back(0);
      end
      previous = current;
    end
    foreach (levels[n]) begin
      covers[levels[n]] = 1'b0;
    end
    expect_kind.push_back(1);
    expect_x.push_back(0);
    expect_stack.push_back("");
    expect_flags.push_back({30'd0, band_last, page_last});
  endfunction

  // the lane's window rule: no arrival below a crossing already released in its row
  function automatic bit window_accepts(item_t row [$]);
    int window [$];
    int released;
    bit any;
    int low;
    any = 1'b0;
    foreach (row[k]) begin
      if (any && int'(row[k].xl) < released) begin
        return 1'b0;
      end
      window.push_back(int'(row[k].xl));
      if (window.size() == SORT_WINDOW) begin
        low = 0;
        foreach (window[m]) begin
          if (window[m] < window[low]) begin
            low = m;
          end
        end
        released = window[low];
        any = 1'b1;
        window.delete(low);
      end
    end
    return 1'b1;
  endfunction

  // list order: sorted by xl, then moved out of order by up to spread places where the window allows it
  function automatic void order_row(ref item_t row [$], input int spread);
    item_t sorted [$];
    item_t trial [$];
    int keys [$];
    int order [$];
    sorted = row;
    sorted.sort() with (int'(item.xl));
    for (int attempt = 0; attempt < 6; attempt++) begin
      keys.delete();
      order.delete();
      trial.delete();
      foreach (sorted[k]) begin
        keys.push_back(k * 16 + ((spread > 0 && rand_range(0, 3) == 0) ? rand_range(0, spread) * 16 + 8 : 0));
        order.push_back(k);
      end
      order.sort() with (keys[item]);
      foreach (order[k]) begin
        trial.push_back(sorted[order[k]]);
      end
      if (window_accepts(trial)) begin
        row = trial;
        return;
      end
      spread = spread / 2;
    end
    row = sorted;
  endfunction

  function automatic item_t crossing(int xl, int xr, int level, bit dir);
    item_t item;
    item = '0;
    item.xl = 14'(xl);
    item.xr = 14'(xr);
    item.level = 10'(level);
    item.dir = dir;
    return item;
  endfunction

  function automatic void add_edge(ref item_t row [$], input int x, int slope, int level, bit dir, int width);
    int low;
    int high;
    low = (slope < 0) ? x + slope : x;
    high = (slope < 0) ? x : x + slope;
    if (low < 0) low = 0;
    if (high > width - 1) high = width - 1;
    if (low > width - 1) low = width - 1;
    row.push_back(crossing(low, high, level, dir));
  endfunction

  function automatic void random_row(ref item_t row [$], input int width, int objects);
    int level;
    int left;
    int right;
    bit dir;
    row.delete();
    for (int n = 0; n < objects; n++) begin
      level = level_pool[rand_range(0, level_pool.size() - 1)];
      left = rand_range(0, width - 1);
      right = left + rand_range(0, width / 3);
      dir = 1'($urandom_range(1));
      if (rand_range(0, 9) == 0 && row.size() > 0) begin
        left = int'(row[rand_range(0, row.size() - 1)].xl);
      end
      add_edge(row, left, rand_range(-3, 3) * (rand_range(0, 2) == 0 ? 1 : 0), level, dir, width);
      case (rand_range(0, 9))
        0: begin
        end
        1: begin
          add_edge(row, right, rand_range(-4, 4), level, dir, width);
        end
        2: begin
          add_edge(row, right, rand_range(-2, 2), level, !dir, width);
          add_edge(row, right + rand_range(1, 8), rand_range(-2, 2), level, dir, width);
          add_edge(row, right + rand_range(9, 20), rand_range(-2, 2), level, !dir, width);
        end
        default: begin
          add_edge(row, right, (rand_range(0, 1) == 1) ? rand_range(-6, 6) : 0, level, !dir, width);
        end
      endcase
    end
  endfunction

  // release order of the sort window: by xl, ties in arrival order
  function automatic void expect_release(item_t row [$]);
    int order [$];
    foreach (row[k]) begin
      order.push_back(k);
    end
    order.sort() with (int'(row[item].xl) * 4096 + item);
    foreach (order[k]) begin
      release_expect.push_back(row[order[k]]);
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // stepper side

  always @(posedge clk) begin
    if (rst) begin
      cx_valid <= 1'b0;
    end else begin
      if (cx_valid && cx_ready && !cx_row_end) begin
        taken_count++;
      end
      if (!cx_valid || cx_ready) begin
        if (drive_queue.size() > 0 && rand_range(1, 100) <= drive_percent) begin
          item_t item;
          item = drive_queue.pop_front();
          cx_valid <= 1'b1;
          cx_row_end <= item.row_end;
          cx_band_last <= item.band_last;
          cx_page_last <= item.page_last;
          cx_xl <= item.xl;
          cx_xr <= item.xr;
          cx_level <= item.level;
          cx_dir <= item.dir;
        end else begin
          cx_valid <= 1'b0;
        end
      end
    end
  end

  function automatic logic [13:0] kept_attr(int level);
    logic [31:0] word;
    word = level_word[level];
    return {word[22], word[21:12], is_clip(level), is_opaque(level), word[0]};
  endfunction

  // white-box check of the window's release order
  always @(posedge clk) begin
    if (!rst && dut.win_release) begin
      item_t expected;
      logic [62:0] head;
      head = dut.win_head;
      releases_seen++;
      if (release_expect.size() == 0) begin
        fail("window released an item that was not sent");
      end else begin
        expected = release_expect.pop_front();
        if (head[41] != expected.row_end
            || (!expected.row_end && (head[13:0] != expected.xl || head[27:14] != expected.xr
                                     || head[37:28] != expected.level || head[38] != expected.dir))) begin
          fail($sformatf("window released xl=%0d level=%0d end=%0d, expected xl=%0d level=%0d end=%0d",
                         head[13:0], head[37:28], head[41], expected.xl, expected.level, expected.row_end));
        end else if (!expected.row_end && (!head[43] || head[57:44] != kept_attr(int'(expected.level)))) begin
          fail($sformatf("window released level %0d with attributes %h, expected %h",
                         expected.level, head[57:44], kept_attr(int'(expected.level))));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && crossing_taken) begin
      taken_pulses++;
    end
    if (!rst && level_overflow) begin
      overflow_pulses++;
    end
    if (!rst && hash_overflow) begin
      hash_overflow_pulses++;
    end
  end

  // ---------------------------------------------------------------------------------------
  // crossbar side

  function automatic logic [63:0] hash_word(int bank, int address);
    return {16'hA5C3, 6'(bank), 10'(address), 32'(address * 7919 + bank * 104729)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      lv_valid <= 1'b0;
      hs_valid <= 1'b0;
      ready_draw <= 1'b0;
      hash_busy = 1'b0;
      level_due.delete();
      level_answer.delete();
      last_level_due = 0;
    end else begin
      lv_valid <= 1'b0;
      hs_valid <= 1'b0;

      if (rq_valid && rq_ready) begin
        if (rq_kind == REQ_LEVEL || (rq_kind == REQ_PROBE && rq_bank < 3'd4)) begin
          int due;
          if (rq_kind == REQ_LEVEL && (rq_bank != {1'b0, rq_addr[1:0]})) begin
            fail($sformatf("level read of %0d sent to bank %0d", rq_addr, rq_bank));
          end
          due = int'(cycle) + 4;
          if (rand_range(1, 100) <= level_extra_percent) begin
            due += rand_range(1, 4);
          end
          if (due <= last_level_due) begin
            due = last_level_due + 1;
          end
          last_level_due = due;
          level_due.push_back(due);
          level_answer.push_back((rq_kind == REQ_LEVEL) ? level_word[rq_addr] : level_word[{rq_addr[7:0], rq_bank[1:0]}]);
        end else begin
          if (hash_busy) begin
            fail("second hash request outstanding");
          end
          if (band_pending && rq_kind == REQ_HASH) begin
            fail("hash lookup while waiting for band_go");
          end
          hash_busy = 1'b1;
          hash_due = int'(cycle) + 4 + ((rq_kind == REQ_HASH) ? rand_range(0, hash_latency_max) : 0);
          hash_answer_probe = rq_kind == REQ_PROBE;
          hash_answer_overflow = 1'b0;
          hash_answer_new = 1'b0;
          hash_answer_id = '0;
          hash_answer_data = '0;
          if (rq_kind == REQ_PROBE) begin
            hash_answer_data = hash_word(int'(rq_bank), int'(rq_addr));
          end else begin
            hash_lookups++;
            if (rq_bank != {2'b10, rq_fp[0]} || rq_addr != rq_fp[9:0]) begin
              fail("hash request on the wrong bank or slot");
            end
            if (hash_overflow_next) begin
              hash_answer_overflow = 1'b1;
              hash_overflow_next = 1'b0;
            end else if (id_by_fp.exists(rq_fp)) begin
              hash_answer_id = 10'(id_by_fp[rq_fp]);
            end else begin
              id_by_fp[rq_fp] = next_id;
              fp_by_id[next_id] = rq_fp;
              new_by_id[next_id] = 1'b1;
              hash_answer_id = 10'(next_id);
              hash_answer_new = 1'b1;
              next_id = (next_id + 37) % 1024;
            end
          end
        end
      end

      if (level_due.size() > 0 && level_due[0] == int'(cycle)) begin
        void'(level_due.pop_front());
        lv_valid <= 1'b1;
        lv_data <= level_answer.pop_front();
      end

      if (hash_busy && hash_due == int'(cycle)) begin
        hash_busy = 1'b0;
        hs_valid <= 1'b1;
        hs_id <= hash_answer_id;
        hs_new <= hash_answer_new;
        hs_overflow <= hash_answer_overflow;
        hs_data <= hash_answer_data;
      end

      if (rq_valid && rq_kind == REQ_PROBE && probe_hold > 0) begin
        probe_hold--;
      end
      ready_draw <= rand_range(1, 100) <= ready_percent;
    end
  end

  // ---------------------------------------------------------------------------------------
  // packer side

  function automatic logic [52:0] fingerprint(int levels [$]);
    logic [52:0] state;
    state = fp_start(5'(levels.size()));
    foreach (levels[k]) begin
      state = fp_step(state, 10'(levels[k]));
    end
    return state;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      df_ready <= 1'b0;
      sp_ready <= 1'b0;
      def_open = 1'b0;
    end else begin
      if (df_valid && df_ready) begin
        if (!def_open) begin
          if (df_data[31:30] != 2'b01) begin
            fail($sformatf("definition starts with %h", df_data));
          end
          def_open = 1'b1;
          def_id = int'(df_data[9:0]);
          def_depth = int'(df_data[28:24]);
          def_levels.delete();
          def_records_left = (def_depth + 2) / 3;
          if (df_last) begin
            fail("df_last on a definition header");
          end
          if (!new_by_id.exists(def_id) || !new_by_id[def_id]) begin
            fail($sformatf("definition of ID %0d that the hash did not give as new", def_id));
          end
        end else begin
          if (df_data[31:30] != 2'b10) begin
            fail($sformatf("definition level record %h", df_data));
          end
          def_levels.push_back(int'(df_data[29:20]));
          def_levels.push_back(int'(df_data[19:10]));
          def_levels.push_back(int'(df_data[9:0]));
          def_records_left--;
          if (df_last != (def_records_left == 0)) begin
            fail("df_last misplaced");
          end
          if (def_records_left == 0) begin
            while (def_levels.size() > def_depth) begin
              if (def_levels[def_levels.size() - 1] != 0) begin
                fail("unused definition slot not zero");
              end
              void'(def_levels.pop_back());
            end
            if (fingerprint(def_levels) != fp_by_id[def_id]) begin
              fail($sformatf("definition of ID %0d does not match its fingerprint", def_id));
            end
            if (stack_by_id.exists(def_id)) begin
              fail($sformatf("ID %0d defined twice in a band", def_id));
            end
            stack_by_id[def_id] = stack_text(def_levels);
            new_by_id[def_id] = 1'b0;
            def_open = 1'b0;
          end
        end
      end

      if (sp_valid && sp_ready) begin
        string got;
        if (band_pending) begin
          fail("span pushed while waiting for band_go");
        end
        if (sp_row_end) begin
          row_ends_seen++;
          if (sp_band_last) begin
            band_pending = 1'b1;
            band_delay = rand_range(0, band_gap_max);
          end
        end else begin
          spans_seen++;
        end
        if (check_spans) begin
          if (expect_kind.size() == 0) begin
            fail($sformatf("unexpected output x=%0d row_end=%0d", sp_x, sp_row_end));
          end else begin
            int kind;
            int x;
            string stack;
            int flags;
            kind = expect_kind.pop_front();
            x = expect_x.pop_front();
            stack = expect_stack.pop_front();
            flags = expect_flags.pop_front();
            if (sp_row_end) begin
              if (kind != 1) begin
                fail($sformatf("row end where a span at x=%0d {%s} was expected", x, stack));
              end else if ({sp_band_last, sp_page_last} != 2'(flags)) begin
                fail("row end flags");
              end
            end else begin
              if (sp_background) begin
                got = "";
                if (sp_id != 0) begin
                  fail("background span with an ID");
                end
              end else if (stack_by_id.exists(int'(sp_id))) begin
                got = stack_by_id[int'(sp_id)];
                if (got == "") begin
                  fail("stack span with an empty stack");
                end
              end else begin
                got = "?";
                fail($sformatf("span with undefined ID %0d", sp_id));
              end
              if (kind != 0) begin
                fail($sformatf("span x=%0d {%s} where a row end was expected", sp_x, got));
              end else if (int'(sp_x) != x || got != stack) begin
                fail($sformatf("span x=%0d {%s}, expected x=%0d {%s}", sp_x, got, x, stack));
              end
            end
          end
        end
      end

      df_ready <= rand_range(1, 100) <= out_ready_percent;
      sp_ready <= rand_range(1, 100) <= out_ready_percent;
    end
  end

  // band handshake
  always @(posedge clk) begin
    band_go <= 1'b0;
    if (!rst && band_pending) begin
      if (band_delay > 0) begin
        band_delay--;
      end else begin
        band_pending = 1'b0;
        band_go <= 1'b1;
        id_by_fp.delete();
        fp_by_id.delete();
        new_by_id.delete();
        stack_by_id.delete();
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // sequences

  task automatic reset_lane();
    rst = 1'b1;
    level_cache_clear = 1'b0;
    probe_start = 1'b0;
    repeat (4) @(posedge clk);
    drive_queue.delete();
    release_expect.delete();
    expect_kind.delete();
    expect_x.delete();
    expect_stack.delete();
    expect_flags.delete();
    id_by_fp.delete();
    fp_by_id.delete();
    new_by_id.delete();
    stack_by_id.delete();
    band_pending = 1'b0;
    hash_overflow_next = 1'b0;
    next_id = 5;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    level_cache_clear = 1'b1;
    @(negedge clk);
    level_cache_clear = 1'b0;
  endtask

  // new attributes start a page, which clears the lane's cache of retired levels
  task automatic page_start();
    @(negedge clk);
    level_cache_clear = 1'b1;
    @(negedge clk);
    level_cache_clear = 1'b0;
  endtask

  task automatic queue_row(item_t row [$], int width, bit band_last, bit page_last);
    item_t last;
    foreach (row[k]) begin
      drive_queue.push_back(row[k]);
    end
    last = '0;
    last.row_end = 1'b1;
    last.band_last = band_last;
    last.page_last = page_last;
    drive_queue.push_back(last);
    expect_row(row, width, band_last, page_last);
    expect_release(row);
    release_expect.push_back(last);
  endtask

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while ((drive_queue.size() > 0 || expect_kind.size() > 0 || !idle || band_pending || cx_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s did not finish: %0d items to drive, %0d outputs expected, idle=%0d",
                     what, drive_queue.size(), expect_kind.size(), idle));
    end
  endtask

  // Most levels a row holds in the table at one x. A level is counted from its first crossing
  // while its winding is not zero, and up to one pixel past its touch end.
  function automatic int peak_levels(item_t row [$], int width);
    int peak;
    int count;
    int sum [1024];
    int reach [1024];
    bit seen [1024];
    peak = 0;
    for (int p = 0; p < width; p++) begin
      foreach (row[k]) begin
        if (int'(row[k].xl) == p) begin
          sum[row[k].level] += row[k].dir ? 1 : -1;
          if (!seen[row[k].level] || int'(row[k].xr) > reach[row[k].level]) begin
            reach[row[k].level] = int'(row[k].xr);
          end
          seen[row[k].level] = 1'b1;
        end
      end
      count = 0;
      foreach (row[k]) begin
        if (seen[row[k].level] && (sum[row[k].level] != 0 || reach[row[k].level] >= p - 1)) begin
          count++;
          seen[row[k].level] = 1'b0;
        end
      end
      foreach (row[k]) begin
        if (int'(row[k].xl) <= p) begin
          seen[row[k].level] = 1'b1;
        end
      end
      if (count > peak) begin
        peak = count;
      end
    end
    return peak;
  endfunction

  // random rows stay within the table, which the overflow test covers on its own
  task automatic random_rows(int rows, int width, int objects, int spread, int band_rows);
    item_t row [$];
    page_width = 14'(width);
    for (int r = 0; r < rows; r++) begin
      random_row(row, width, rand_range(0, objects));
      while (peak_levels(row, width) > LEVEL_DEPTH) begin
        random_row(row, width, rand_range(0, objects));
      end
      order_row(row, spread);
      queue_row(row, width, (r % band_rows == band_rows - 1) || r == rows - 1, r == rows - 1);
    end
  endtask

  // crossings at 60 and up, then one at 2 that must pass all of them
  function automatic void reorder_row(ref item_t row [$], input int places);
    row.delete();
    for (int i = 0; i < places; i++) begin
      row.push_back(crossing(60 + 2 * i, 60 + 2 * i, 20 + i / 2, i % 2 == 0));
    end
    row.push_back(crossing(2, 2, 40, 1'b1));
    row.push_back(crossing(100, 100, 27, 1'b0));
    row.push_back(crossing(110, 115, 40, 1'b0));
  endfunction

  // directed rows
  task automatic directed_rows();
    item_t row [$];
    int width;
    int top;
    int low;
    width = 120;
    page_width = 14'(width);
    for (int i = 0; i < 1024; i++) begin
      level_word[i] = make_word(0, 128, 1'b0, 1'b0, 0);
    end

    // two left edges at 10, one right edge sloping over 20 to 50, one vertical at 25
    level_word[7] = make_word(0, 255, 1'b0, 1'b0, 0);
    level_word[9] = make_word(0, 100, 1'b0, 1'b0, 0);
    row.delete();
    row.push_back(crossing(10, 10, 7, 1'b1));
    row.push_back(crossing(10, 10, 9, 1'b1));
    row.push_back(crossing(20, 50, 7, 1'b0));
    row.push_back(crossing(25, 25, 9, 1'b0));
    queue_row(row, width, 1'b0, 1'b0);

    // ties at one x in both directions, and a release at max_xr + 1
    level_word[17] = make_word(0, 255, 1'b0, 1'b0, 0);
    level_word[19] = make_word(0, 100, 1'b0, 1'b0, 0);
    row.delete();
    row.push_back(crossing(30, 30, 17, 1'b1));
    row.push_back(crossing(30, 30, 17, 1'b0));
    row.push_back(crossing(30, 33, 19, 1'b1));
    row.push_back(crossing(30, 31, 19, 1'b0));
    row.push_back(crossing(40, 44, 12, 1'b1));
    row.push_back(crossing(40, 40, 12, 1'b0));
    row.push_back(crossing(45, 45, 13, 1'b1));
    row.push_back(crossing(45, 45, 13, 1'b0));
    queue_row(row, width, 1'b0, 1'b0);

    // an opaque level clipped away over an opaque unclipped one
    level_word[3] = make_word(4, 0, 1'b0, 1'b0, 0);
    level_word[5] = make_word(1, 0, 1'b0, 1'b0, 0);
    level_word[8] = make_word(0, 255, 1'b0, 1'b1, 3);
    row.delete();
    row.push_back(crossing(5, 5, 5, 1'b1));
    row.push_back(crossing(8, 8, 8, 1'b1));
    row.push_back(crossing(20, 20, 3, 1'b1));
    row.push_back(crossing(30, 30, 3, 1'b0));
    row.push_back(crossing(50, 50, 8, 1'b0));
    row.push_back(crossing(60, 60, 5, 1'b0));
    queue_row(row, width, 1'b0, 1'b0);

    // even-odd with three nested edges, and a level left inside at the row end
    level_word[11] = make_word(0, 200, 1'b1, 1'b0, 0);
    level_word[14] = make_word(3, 255, 1'b0, 1'b0, 0);
    row.delete();
    row.push_back(crossing(10, 10, 11, 1'b1));
    row.push_back(crossing(20, 22, 11, 1'b1));
    row.push_back(crossing(30, 30, 11, 1'b1));
    row.push_back(crossing(40, 40, 11, 1'b1));
    row.push_back(crossing(50, 50, 14, 1'b1));
    queue_row(row, width, 1'b0, 1'b0);

    // the window must reorder by SORT_WINDOW - 1 places
    reorder_row(row, SORT_WINDOW - 1);
    if (!window_accepts(row)) begin
      fail("directed reorder row breaks the window rule");
    end
    queue_row(row, width, 1'b0, 1'b0);

    // one place more breaks the rule, and the lane's window_order assertion must fire on it
    reorder_row(row, SORT_WINDOW);
    if (window_accepts(row)) begin
      fail("reorder by SORT_WINDOW places not flagged by the window rule");
    end
    if ($test$plusargs("window_violation")) begin
      violation_sent = 1'b1;
      queue_row(row, width, 1'b0, 1'b0);
    end

    // levels inside at once fill the table exactly
    row.delete();
    for (int i = 0; i < LEVEL_DEPTH; i++) begin
      row.push_back(crossing(3 * i, 3 * i, 100 + i, 1'b1));
    end
    for (int i = 0; i < LEVEL_DEPTH; i++) begin
      row.push_back(crossing(70 + i, 70 + i, 100 + i, 1'b0));
    end
    queue_row(row, width, 1'b0, 1'b0);

    // a level at the right edge and an empty row
    row.delete();
    row.push_back(crossing(110, 119, 17, 1'b1));
    row.push_back(crossing(115, 119, 19, 1'b0));
    queue_row(row, width, 1'b0, 1'b0);
    row.delete();
    queue_row(row, width, 1'b1, 1'b1);
  endtask

  // LEVEL_DEPTH - 1 levels over x 10 + i to 200, below the levels that swap
  function automatic void cover_row(ref item_t row [$]);
    row.delete();
    for (int i = 0; i < LEVEL_DEPTH - 1; i++) begin
      row.push_back(crossing(10 + i, 10 + i, 300 + i, 1'b1));
      row.push_back(crossing(200, 200, 300 + i, 1'b0));
    end
  endfunction

  task automatic swap_levels();
    for (int i = 0; i < LEVEL_DEPTH - 1; i++) begin
      level_word[300 + i] = make_word((i % 4 == 0) ? 1 : 0, 40 + 10 * i, 1'b0, 1'b0, 0);
    end
    level_word[330] = make_word(0, 9, 1'b0, 1'b0, 0);
    level_word[331] = make_word(0, 3, 1'b0, 1'b0, 0);
    level_word[332] = make_word(0, 9, 1'b1, 1'b0, 0);
    level_word[333] = make_word(0, 70, 1'b0, 1'b0, 0);
  endtask

  // full rows in which level 330 or 332 leaves the table a pixel before 331 enters it
  task automatic swap_rows();
    item_t row [$];
    page_width = 14'd300;
    swap_levels();

    // 330 closes at 100, or over 100 to 103
    for (int reach = 100; reach <= 103; reach += 3) begin
      cover_row(row);
      row.push_back(crossing(50, 50, 330, 1'b1));
      row.push_back(crossing(100, reach, 330, 1'b0));
      row.push_back(crossing(reach + 1, reach + 1, 331, 1'b1));
      row.push_back(crossing(reach + 11, reach + 11, 331, 1'b0));
      order_row(row, 0);
      queue_row(row, 300, 1'b0, 1'b0);
    end

    // even-odd 332 opened at 100 and closed at 100 + gap by a second rising crossing
    for (int gap = 0; gap < 3; gap++) begin
      cover_row(row);
      row.push_back(crossing(100, 100, 332, 1'b1));
      row.push_back(crossing(100 + gap, 100 + gap, 332, 1'b1));
      row.push_back(crossing(101 + gap, 101 + gap, 331, 1'b1));
      row.push_back(crossing(111 + gap, 111 + gap, 331, 1'b0));
      order_row(row, 0);
      queue_row(row, 300, 1'b0, 1'b0);
    end

    // two swaps in a row: 333 enters the pixel after 331 leaves
    cover_row(row);
    row.push_back(crossing(50, 50, 330, 1'b1));
    row.push_back(crossing(100, 100, 330, 1'b0));
    row.push_back(crossing(101, 101, 331, 1'b1));
    row.push_back(crossing(111, 111, 331, 1'b0));
    row.push_back(crossing(112, 112, 333, 1'b1));
    row.push_back(crossing(150, 150, 333, 1'b0));
    order_row(row, 0);
    queue_row(row, 300, 1'b1, 1'b1);
  endtask

  // Rows at the table's limit: levels that cover the whole row, and relays of short objects in
  // which each object enters on the pixel after the one before it has left. An even-odd object
  // may close with a second crossing of its opening direction.
  function automatic void relay_row(ref item_t row [$], input int width);
    int chains;
    int x;
    int level;
    int right;
    int reach;
    row.delete();
    chains = rand_range(1, 5);
    for (int n = 0; n < LEVEL_DEPTH - chains; n++) begin
      add_edge(row, rand_range(0, 15), rand_range(0, 3), level_pool[n], 1'b1, width);
      add_edge(row, rand_range(width - 20, width - 5), rand_range(-3, 3), level_pool[n], 1'b0, width);
    end
    for (int c = 0; c < chains; c++) begin
      x = rand_range(16, 40);
      while (x < width - 30) begin
        level = level_pool[LEVEL_DEPTH + 4 * c + rand_range(0, 3)];
        right = x + rand_range(0, 12);
        reach = right + rand_range(0, 3);
        row.push_back(crossing(x, x + rand_range(0, right - x), level, 1'b1));
        row.push_back(crossing(right, reach, level, level_word[level][0] && rand_range(0, 1) == 1));
        x = reach + ((rand_range(0, 4) == 0) ? 2 : 1);
      end
    end
  endfunction

  task automatic relay_rows(int rows, int width, int spread, int band_rows);
    item_t row [$];
    page_width = 14'(width);
    for (int r = 0; r < rows; r++) begin
      relay_row(row, width);
      order_row(row, spread);
      queue_row(row, width, (r % band_rows == band_rows - 1) || r == rows - 1, r == rows - 1);
    end
  endtask

  task automatic probe_check(int bank, int address, int hold, string what);
    logic [63:0] expected;
    int waited;
    wait_drained(2000, "traffic before the probe");
    ready_percent = 100;
    level_extra_percent = 0;
    @(negedge clk);
    probe_hold = hold;
    probe_bank = 3'(bank);
    probe_addr = 10'(address);
    probe_start = 1'b1;
    @(negedge clk);
    probe_start = 1'b0;
    @(posedge clk);
    waited = 0;
    while (!probe_done && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    expected = (bank < 4) ? {32'd0, level_word[{address[7:0], bank[1:0]}]} : hash_word(bank, address);
    if (!probe_done) begin
      fail($sformatf("%s: probe never finished", what));
    end else if (int'(probe_cycles) != 6 + hold) begin
      fail($sformatf("%s: probe took %0d cycles, expected %0d", what, probe_cycles, 6 + hold));
    end else if (probe_data != expected) begin
      fail($sformatf("%s: probe data %h, expected %h", what, probe_data, expected));
    end
    if (probe_busy) begin
      fail($sformatf("%s: probe still busy", what));
    end
  endtask

  // watchdog
  initial begin
    #40_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int seeds;
    item_t row [$];
    int start_cycle;
    int crossings;
    int spans_before;
    int lookups_before;
    real rate;

    errors = 0;
    violation_sent = 1'b0;
    cycle = 0;
    drive_percent = 90;
    ready_percent = 85;
    level_extra_percent = 15;
    out_ready_percent = 85;
    hash_latency_max = 10;
    band_gap_max = 20;
    probe_hold = 0;
    check_spans = 1'b1;
    page_width = 14'd100;
    probe_bank = '0;
    probe_addr = '0;
    cx_row_end = 1'b0;
    cx_band_last = 1'b0;
    cx_page_last = 1'b0;
    cx_xl = '0;
    cx_xr = '0;
    cx_level = '0;
    cx_dir = 1'b0;
    reset_lane();

    // directed rows
    directed_rows();
    wait_drained(20000, "directed rows");
    $display("directed rows done, %0d spans", spans_seen);

    // random rows, mild disorder, few levels
    random_levels(12, 2);
    page_start();
    random_rows(120, 96, 10, 6, 3);
    wait_drained(200000, "random rows, few levels");
    $display("random rows with few levels done, %0d spans", spans_seen);

    // random rows, more levels, strong disorder
    random_levels(40, 5);
    page_start();
    random_rows(120, 300, 24, 15, 4);
    wait_drained(400000, "random rows, many levels");
    $display("random rows with many levels done, %0d spans, %0d hash lookups", spans_seen, hash_lookups);

    // slow crossbar and packer
    ready_percent = 40;
    out_ready_percent = 30;
    level_extra_percent = 50;
    random_levels(20, 3);
    page_start();
    random_rows(40, 150, 14, 10, 2);
    wait_drained(400000, "random rows, slow ports");
    $display("random rows with slow ports done, %0d spans", spans_seen);
    ready_percent = 85;
    out_ready_percent = 85;
    level_extra_percent = 15;

    // probes, without and with contention
    probe_check(1, 37, 0, "level bank probe");
    probe_check(3, 200, 0, "level bank probe");
    probe_check(5, 301, 0, "hash bank probe");
    probe_check(2, 5, 3, "level bank probe with waits");
    probe_check(4, 17, 2, "hash bank probe with waits");
    ready_percent = 85;
    level_extra_percent = 15;

    // crossing count
    if (taken_pulses != taken_count) begin
      fail($sformatf("crossing_taken pulsed %0d times for %0d crossings", taken_pulses, taken_count));
    end

    // rate on dense rows: stepper always ready, packer always ready, no crossbar waits
    drive_percent = 100;
    ready_percent = 100;
    out_ready_percent = 100;
    level_extra_percent = 0;
    hash_latency_max = 4;
    band_gap_max = 0;
    random_levels(48, 0);
    page_start();
    level_pool.sort();
    for (int i = 0; i < 48; i++) begin
      level_word[level_pool[i]] = make_word((i < 40 && i % 4 == 0) ? 2 : 0, 255, 1'b0, 1'b0, 0);
    end
    page_start();
    page_width = 14'd1024;
    crossings = 0;
    for (int r = 0; r < 24; r++) begin
      row.delete();
      // wide opaque panels on high levels hide most of the small objects below them
      for (int n = 0; n < 4; n++) begin
        int left;
        left = 256 * n + rand_range(0, 24);
        add_edge(row, left, rand_range(-1, 1), level_pool[40 + 2 * n], 1'b1, 1024);
        add_edge(row, left + rand_range(200, 230), rand_range(-1, 1), level_pool[40 + 2 * n], 1'b0, 1024);
      end
      for (int n = 0; n < 28; n++) begin
        int left;
        int level;
        level = level_pool[rand_range(0, 39)];
        left = rand_range(0, 1000);
        add_edge(row, left, rand_range(-1, 1), level, 1'b1, 1024);
        add_edge(row, left + rand_range(2, 20), rand_range(-1, 1), level, 1'b0, 1024);
      end
      order_row(row, 4);
      crossings += row.size();
      queue_row(row, 1024, (r % 8) == 7, r == 23);
    end
    spans_before = spans_seen;
    lookups_before = hash_lookups;
    while (!cx_valid) begin
      @(posedge clk);
    end
    start_cycle = int'(cycle);
    wait_drained(100000, "dense rows");
    rate = real'(crossings) / real'(int'(cycle) - start_cycle);
    $display("dense rows: %0d crossings, %0d spans, %0d hash lookups, %0d cycles, %0.3f crossings per cycle",
             crossings, spans_seen - spans_before, hash_lookups - lookups_before, int'(cycle) - start_cycle, rate);
    if (rate <= 0.5) begin
      fail($sformatf("dense rate %0.3f crossings per cycle is not above 0.5", rate));
    end
    drive_percent = 90;
    ready_percent = 85;
    out_ready_percent = 85;
    level_extra_percent = 15;
    hash_latency_max = 10;
    band_gap_max = 20;

    // level overflow: one level more than the table holds
    page_width = 14'd100;
    check_spans = 1'b0;
    overflow_pulses = 0;
    page_start();
    row.delete();
    for (int i = 0; i <= LEVEL_DEPTH; i++) begin
      level_word[200 + i] = make_word(0, 100, 1'b0, 1'b0, 0);
      row.push_back(crossing(2 * i, 2 * i, 200 + i, 1'b1));
    end
    queue_row(row, 100, 1'b1, 1'b1);
    for (int waited = 0; waited < 5000 && overflow_pulses == 0; waited++) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (overflow_pulses != 1) begin
      fail($sformatf("level overflow pulsed %0d times", overflow_pulses));
    end
    reset_lane();
    check_spans = 1'b1;

    // hash overflow
    hash_overflow_pulses = 0;
    random_levels(12, 0);
    page_start();
    check_spans = 1'b0;
    hash_overflow_next = 1'b1;
    random_rows(4, 64, 6, 0, 4);
    row.delete();
    row.push_back(crossing(3, 3, level_pool[0], 1'b1));
    queue_row(row, 64, 1'b1, 1'b1);
    repeat (600) @(posedge clk);
    if (hash_overflow_pulses != 1) begin
      fail($sformatf("hash overflow pulsed %0d times", hash_overflow_pulses));
    end
    reset_lane();
    check_spans = 1'b1;

    // the lane runs normally after the abort
    random_levels(16, 2);
    page_start();
    random_rows(20, 80, 8, 8, 5);
    wait_drained(100000, "random rows after the abort");

    // full rows where one level leaves the table a pixel before the next enters
    overflow_pulses = 0;
    page_start();
    swap_rows();
    wait_drained(20000, "full rows with a level swap");
    if (overflow_pulses != 0) begin
      fail($sformatf("level overflow pulsed %0d times on full rows", overflow_pulses));
    end

    // random rows at the table's limit, the relays above the levels that cover the row
    random_levels(LEVEL_DEPTH + 24, 3);
    level_pool.sort();
    page_start();
    relay_rows(80, 200, 6, 4);
    wait_drained(400000, "random rows at the table's limit");
    if (overflow_pulses != 0) begin
      fail($sformatf("level overflow pulsed %0d times on rows within the table", overflow_pulses));
    end
    $display("full rows and rows at the table's limit done, %0d spans", spans_seen);

    // the next level entering on the last pixel of the leaving one needs one slot more
    check_spans = 1'b0;
    page_start();
    page_width = 14'd300;
    swap_levels();
    cover_row(row);
    row.push_back(crossing(50, 50, 330, 1'b1));
    row.push_back(crossing(100, 100, 330, 1'b0));
    row.push_back(crossing(100, 100, 331, 1'b1));
    row.push_back(crossing(110, 110, 331, 1'b0));
    order_row(row, 0);
    queue_row(row, 300, 1'b1, 1'b1);
    for (int waited = 0; waited < 5000 && overflow_pulses == 0; waited++) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (overflow_pulses != 1) begin
      fail($sformatf("level overflow pulsed %0d times on the last pixel of a swap", overflow_pulses));
    end
    reset_lane();
    check_spans = 1'b1;

    // reaching here means the lane took the out-of-order row without its assertion
    if (violation_sent) begin
      fail("window_order assertion did not fire on the out-of-order row");
    end

    if (errors == 0) begin
      $display("%0d spans, %0d row ends and %0d window releases checked", spans_seen, row_ends_seen, releases_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
