// Row lane: sorts one row's crossings, sweeps its active levels and sends the row's spans
//
// Crossings enter a sort window keyed by xl and pick up their level attributes on the way in.
// The sweep stage holds the active levels in fixed slots and makes one step a cycle: it applies
// one crossing, or it moves to the next touch end, which it finds through a matrix that keeps
// the order of the slots' touch ends. Two evaluation stages judge the visible stack at each
// position, and a changed stack is walked from the top into a fingerprint, looked up in the
// fingerprint cache or the stack hash, and sent to the packer. When the hash reports the stack
// new, its slots are walked a second time to write the definition ahead of the span.
module feg_lane
  import feg_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  // crossings of this lane's row, from the stepper
  input  logic        cx_valid,
  output logic        cx_ready,
  input  logic        cx_row_end,
  input  logic        cx_band_last,
  input  logic        cx_page_last,
  input  logic [13:0] cx_xl,
  input  logic [13:0] cx_xr,
  input  logic [9:0]  cx_level,
  input  logic        cx_dir,

  input  logic [13:0] page_width,
  input  logic        level_cache_clear,
  input  logic        band_go,

  // crossbar request port (edge 0 register)
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [1:0]  rq_kind,
  output logic [2:0]  rq_bank,
  output logic [9:0]  rq_addr,
  output logic [52:0] rq_fp,

  // crossbar responses (into the edge 6 register)
  input  logic        lv_valid,
  input  logic [31:0] lv_data,
  input  logic        hs_valid,
  input  logic [9:0]  hs_id,
  input  logic        hs_new,
  input  logic        hs_overflow,
  input  logic [63:0] hs_data,

  // stack definitions to the packer
  output logic        df_valid,
  input  logic        df_ready,
  output logic [31:0] df_data,
  output logic        df_last,

  // spans and row ends to the packer
  output logic        sp_valid,
  input  logic        sp_ready,
  output logic        sp_row_end,
  output logic        sp_band_last,
  output logic        sp_page_last,
  output logic        sp_background,
  output logic [9:0]  sp_id,
  output logic [13:0] sp_x,

  // access probe
  input  logic        probe_start,
  input  logic [2:0]  probe_bank,
  input  logic [9:0]  probe_addr,
  output logic        probe_busy,
  output logic        probe_done,
  output logic [7:0]  probe_cycles,
  output logic [63:0] probe_data,

  output logic        crossing_taken,
  output logic        level_overflow,
  output logic        hash_overflow,
  output logic        idle
);

  localparam int DEPTH = LEVEL_DEPTH;
  localparam int WIN = SORT_WINDOW;
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(WIN + 1);
  localparam int DEPTH_BITS = $clog2(DEPTH + 1);
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int READ_QUEUE = 4;
  localparam int JOB_QUEUE = 4;

  // kept attribute bits
  localparam int A_FILL = 0;
  localparam int A_OPAQUE = 1;
  localparam int A_CLIP = 2;
  localparam int A_LINK = 3;
  localparam int A_CLIP_EN = 13;
  localparam int ATTR_BITS = 14;

  // window entry fields; the low 42 bits are also the input buffer's item
  localparam int F_XL = 0;
  localparam int F_XR = 14;
  localparam int F_LEVEL = 28;
  localparam int F_DIR = 38;
  localparam int F_PAGE_LAST = 39;
  localparam int F_BAND_LAST = 40;
  localparam int F_END = 41;
  localparam int F_CLOSED = 42;
  localparam int F_ATTR_OK = 43;
  localparam int F_ATTR = 44;
  localparam int F_TAG = 58;
  localparam int ITEM_BITS = 42;
  localparam int ENTRY_BITS = 63;

  // hash stage states
  localparam logic [2:0] HS_IDLE = 3'd0;
  localparam logic [2:0] HS_ASK = 3'd1;
  localparam logic [2:0] HS_WAIT = 3'd2;
  localparam logic [2:0] HS_DEF = 3'd3;
  localparam logic [2:0] HS_SPAN = 3'd4;
  localparam logic [2:0] HS_DEAD = 3'd5;
  localparam logic [2:0] HS_LEVELS = 3'd6;

  function automatic logic [ATTR_BITS-1:0] attr_pack(input logic [22:0] word);
    logic [2:0] operation;
    logic over_like;
    logic opaque;
    operation = word[3:1];
    over_like = (operation == 3'd0) || (operation >= 3'd5);
    opaque = (operation == 3'd1) || (over_like && (word[11:4] == 8'hFF));
    return {word[22], word[21:12], operation == 3'd4, opaque, word[0]};
  endfunction

  function automatic int pair_index(input int upper, input int lower);
    return upper * DEPTH - (upper * (upper + 1)) / 2 + (lower - upper - 1);
  endfunction

  function automatic logic [DEPTH_BITS-1:0] count_ones(input logic [DEPTH-1:0] bits);
    logic [DEPTH_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < DEPTH; i++) begin
      total = total + DEPTH_BITS'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] pick;
    logic seen;
    pick = '0;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return pick;
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_number(input logic [DEPTH-1:0] onehot);
    logic [SLOT_BITS-1:0] number;
    number = '0;
    for (int i = 0; i < DEPTH; i++) begin
      number = number | (onehot[i] ? SLOT_BITS'(i) : '0);
    end
    return number;
  endfunction

  // ---------------------------------------------------------------------------------------
  // input buffer

  logic [1:0] in_count;
  logic [ITEM_BITS-1:0] in_item [2];
  logic [ITEM_BITS-1:0] cx_item;
  logic in_push;
  logic in_pop;

  assign cx_ready = in_count != 2'd2;
  assign in_push = cx_valid && cx_ready;
  assign cx_item = {cx_row_end, cx_band_last, cx_page_last, cx_dir, cx_level, cx_xr, cx_xl};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= '0;
    end else begin
      if (in_pop) begin
        in_item[0] <= in_item[1];
      end
      if (in_push) begin
        if (in_pop) begin
          in_item[0] <= cx_item;
        end else begin
          in_item[in_count[0]] <= cx_item;
        end
      end
      in_count <= in_count + 2'(in_push) - 2'(in_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      crossing_taken <= 1'b0;
    end else begin
      crossing_taken <= in_push && !cx_row_end;
    end
  end

  // ---------------------------------------------------------------------------------------
  // declarations shared between the stages

  // sort window
  logic [COUNT_BITS-1:0] win_count;
  logic [WIN-1:0] win_valid;
  logic [COUNT_BITS-1:0] win_rank [WIN];
  logic [ENTRY_BITS-1:0] win [WIN];
  logic win_release;

  // release queue: index 0 is the sweep's current item
  logic [1:0] queue_count;
  logic [57:0] queue [2];
  logic head_hit;
  logic [DEPTH-1:0] head_slot;
  logic head_edge;
  logic [13:0] head_te;
  logic head_consume;

  // active-level table
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_pending;
  logic [DEPTH-1:0] slot_inside;
  logic [DEPTH-1:0] slot_edge;
  logic [DEPTH-1:0] slot_clip_hit;
  logic [9:0] slot_level [DEPTH];
  logic [ATTR_BITS-1:0] slot_attr [DEPTH];
  // winding of one level in the row, -128 to 127; a level needs more than 127 net crossings
  // of one direction in a row to wrap it
  logic [7:0] slot_wind [DEPTH];
  logic [13:0] slot_te [DEPTH];
  logic [SLOT_BITS-1:0] slot_clip_ptr [DEPTH];
  logic [DEPTH-1:0] te_less [DEPTH];
  logic [PAIRS-1:0] level_greater;
  logic [DEPTH-1:0] level_above [DEPTH];

  // retired-level cache
  logic [3:0] retired_valid;
  logic [9:0] retired_level [4];
  logic [ATTR_BITS-1:0] retired_attr [4];

  // evaluation and span path
  logic eval_valid;
  logic eval_end;
  logic eval_band_last;
  logic eval_page_last;
  logic [13:0] eval_x;
  logic [DEPTH-1:0] eval_visible;
  logic [DEPTH-1:0] eval_opaque;
  logic eval_fire;
  logic [DEPTH-1:0] open_stack;
  logic open_stale;

  // stacks waiting for the walk: {end, band_last, page_last, x, keep}
  logic [2:0] job_count;
  logic [DEPTH+16:0] job_queue [JOB_QUEUE];
  logic [DEPTH-1:0] job_pin;
  logic job_in_valid;
  logic job_in_end;
  logic job_in_band_last;
  logic job_in_page_last;
  logic [13:0] job_in_x;
  logic [DEPTH-1:0] job_in_keep;

  logic walk_busy;
  logic [DEPTH-1:0] walk_left;
  logic [DEPTH-1:0] walk_keep;
  logic job_valid;
  logic [DEPTH-1:0] job_keep;

  // level reads
  logic [2:0] read_count;
  logic [9:0] read_queue [READ_QUEUE];
  logic [4:0] read_issue_tag;
  logic [4:0] read_answer_tag;
  logic read_answer_valid;
  logic [4:0] read_answer_number;
  logic [ATTR_BITS-1:0] read_answer_attr;
  logic read_pop;

  // probe
  logic probe_pending;
  logic probe_waiting;
  logic [2:0] probe_bank_held;
  logic [9:0] probe_addr_held;
  logic [7:0] probe_count;

  // hash stage
  logic [2:0] hash_state;
  logic band_wait;

  logic sweep_dead;

  // ---------------------------------------------------------------------------------------
  // attribute lookup of the crossing that enters the window

  logic [ITEM_BITS-1:0] in_head;
  logic in_is_end;
  logic [9:0] in_level;
  logic [WIN-1:0] win_entry_valid;
  logic [WIN-1:0] win_attr_ready;
  logic [ATTR_BITS-1:0] win_attr_now [WIN];
  logic known;
  logic waiting;
  logic [ATTR_BITS-1:0] known_attr;
  logic [4:0] waiting_tag;
  logic need_read;
  logic insert;
  logic [ENTRY_BITS-1:0] new_entry;

  assign in_head = in_item[0];
  assign in_is_end = in_head[F_END];
  assign in_level = in_head[F_LEVEL +: 10];

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      win_entry_valid[i] = win_valid[i];
      win_attr_ready[i] = win[i][F_ATTR_OK];
      win_attr_now[i] = win[i][F_ATTR +: ATTR_BITS];
      if (read_answer_valid && !win[i][F_ATTR_OK] && win[i][F_TAG +: 5] == read_answer_number) begin
        win_attr_ready[i] = 1'b1;
        win_attr_now[i] = read_answer_attr;
      end
    end
  end

  always_comb begin
    known = 1'b0;
    waiting = 1'b0;
    known_attr = '0;
    waiting_tag = '0;

    for (int j = 0; j < DEPTH; j++) begin
      if (slot_valid[j] && slot_level[j] == in_level) begin
        known = 1'b1;
        known_attr = known_attr | slot_attr[j];
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (retired_valid[k] && retired_level[k] == in_level) begin
        known = 1'b1;
        known_attr = known_attr | retired_attr[k];
      end
    end

    for (int q = 0; q < 2; q++) begin
      if (2'(q) < queue_count && !queue[q][F_END] && queue[q][F_LEVEL +: 10] == in_level) begin
        known = 1'b1;
        known_attr = known_attr | queue[q][F_ATTR +: ATTR_BITS];
      end
    end

    // crossings of one level that still wait share one read
    for (int i = 0; i < WIN; i++) begin
      if (win_entry_valid[i] && !win[i][F_END] && win[i][F_LEVEL +: 10] == in_level) begin
        if (win_attr_ready[i]) begin
          known = 1'b1;
          known_attr = known_attr | win_attr_now[i];
        end else begin
          waiting = 1'b1;
          waiting_tag = waiting_tag | win[i][F_TAG +: 5];
        end
      end
    end

    need_read = !in_is_end && !known && !waiting;

    new_entry = '0;
    new_entry[ITEM_BITS-1:0] = in_head;
    new_entry[F_CLOSED] = in_is_end;
    new_entry[F_ATTR_OK] = known;
    new_entry[F_ATTR +: ATTR_BITS] = known_attr;
    new_entry[F_TAG +: 5] = waiting ? waiting_tag : read_issue_tag;
  end

  assign insert = in_count != 2'd0
                  && (win_count != COUNT_BITS'(WIN) || win_release)
                  && !(need_read && (read_count == 3'(READ_QUEUE) || probe_pending));
  assign in_pop = insert;

  // ---------------------------------------------------------------------------------------
  // sort window
  //
  // Entries stay in their slots. Each keeps its rank, the number of entries that leave ahead of
  // it, so the head is the entry of rank 0 and a new entry only moves the ranks behind it.

  logic [WIN-1:0] win_before;
  logic [WIN-1:0] win_head_pick;
  logic [WIN-1:0] win_free;
  logic [WIN-1:0] win_write;
  logic [ENTRY_BITS-1:0] win_head;
  logic [COUNT_BITS-1:0] new_rank;
  logic [13:0] last_released_xl;
  logic last_released_valid;

  always_comb begin
    win_head = '0;
    for (int i = 0; i < WIN; i++) begin
      win_head_pick[i] = win_valid[i] && win_rank[i] == '0;
      win_head = win_head | (win_head_pick[i] ? win[i] : '0);
    end
  end

  // a crossing leaves when the window is full or its row has ended, smallest xl first
  assign win_release = win_count != '0
                       && (win_head[F_CLOSED] || win_count == COUNT_BITS'(WIN))
                       && (win_head[F_END] || win_head[F_ATTR_OK])
                       && queue_count != 2'd2;

  always_comb begin
    // entries that stay ahead of the new one: older rows, and ties in arrival order
    for (int i = 0; i < WIN; i++) begin
      win_before[i] = win_valid[i] && (win[i][F_CLOSED] || in_is_end || win[i][F_XL +: 14] <= in_head[F_XL +: 14]);
    end
    new_rank = '0;
    for (int i = 0; i < WIN; i++) begin
      new_rank = new_rank + COUNT_BITS'(win_before[i] && !(win_release && win_head_pick[i]));
    end
    win_free = ~win_valid | (win_release ? win_head_pick : '0);
    win_write = insert ? lowest_window_slot(win_free) : '0;
  end

  function automatic logic [WIN-1:0] lowest_window_slot(input logic [WIN-1:0] bits);
    logic [WIN-1:0] pick;
    logic seen;
    pick = '0;
    seen = 1'b0;
    for (int i = 0; i < WIN; i++) begin
      pick[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return pick;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      win_count <= '0;
      win_valid <= '0;
    end else begin
      win_count <= win_count + COUNT_BITS'(insert) - COUNT_BITS'(win_release);
      for (int i = 0; i < WIN; i++) begin
        if (win_write[i]) begin
          win_valid[i] <= 1'b1;
          win_rank[i] <= new_rank;
          win[i] <= new_entry;
        end else begin
          if (win_release && win_head_pick[i]) begin
            win_valid[i] <= 1'b0;
          end
          win_rank[i] <= win_rank[i] + COUNT_BITS'(insert && !win_before[i]) - COUNT_BITS'(win_release && !win_head_pick[i]);
          if (read_answer_valid && !win[i][F_ATTR_OK] && win[i][F_TAG +: 5] == read_answer_number) begin
            win[i][F_ATTR_OK] <= 1'b1;
            win[i][F_ATTR +: ATTR_BITS] <= read_answer_attr;
          end
          if (insert && in_is_end) begin
            win[i][F_CLOSED] <= 1'b1;
          end
        end
      end
    end
  end

  // the stepper promises that no crossing arrives below one already released in its row
  always_ff @(posedge clk) begin
    if (rst) begin
      last_released_valid <= 1'b0;
    end else begin
      if (insert && !in_is_end) begin
        window_order: assert (!(last_released_valid && in_head[F_XL +: 14] < last_released_xl)
                              && !(win_release && !win_head[F_CLOSED] && in_head[F_XL +: 14] < win_head[F_XL +: 14]));
      end
      if (insert && in_is_end) begin
        last_released_valid <= 1'b0;
      end else if (win_release && !win_head[F_CLOSED]) begin
        last_released_valid <= 1'b1;
        last_released_xl <= win_head[F_XL +: 14];
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // release queue and slot lookup of the next sweep item

  logic [57:0] next_item;
  logic [DEPTH-1:0] next_match;
  logic [DEPTH-1:0] alloc_pick;
  logic [DEPTH-1:0] retire_pick;
  logic [2**SLOT_BITS-1:0] retire_wide;
  logic allocate;
  logic table_clear;

  logic head_valid;
  logic head_end;
  logic head_cross;
  logic [13:0] head_xl;
  logic [9:0] head_level;
  logic head_dir;
  logic [ATTR_BITS-1:0] head_attr;

  assign head_valid = queue_count != 2'd0;
  assign head_end = queue[0][F_END];
  assign head_cross = head_valid && !head_end;
  assign head_xl = queue[0][F_XL +: 14];
  assign head_level = queue[0][F_LEVEL +: 10];
  assign head_dir = queue[0][F_DIR];
  assign head_attr = queue[0][F_ATTR +: ATTR_BITS];

  assign next_item = (queue_count == 2'd2) ? queue[1] : win_head[57:0];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      next_match[j] = slot_valid[j] && slot_level[j] == next_item[F_LEVEL +: 10] && !retire_pick[j] && !table_clear;
    end
    if (allocate && head_level == next_item[F_LEVEL +: 10]) begin
      next_match = alloc_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(win_release) - 2'(head_consume);
    end
    if ((queue_count == 2'd0 && win_release) || (head_consume && (queue_count == 2'd2 || win_release))) begin
      queue[0] <= next_item;
      head_hit <= |next_match;
      head_slot <= next_match;
      head_edge <= next_item[F_XR +: 14] == page_width - 14'd1;
      head_te <= next_item[F_XR +: 14] + 14'd1;
    end
    if (queue_count == 2'd1 && !head_consume && win_release) begin
      queue[1] <= win_head[57:0];
    end
  end

  // ---------------------------------------------------------------------------------------
  // sweep stage

  logic [13:0] sweep_x;
  logic started;
  logic x_judged;

  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] te_reached;
  logic [DEPTH-1:0] te_past_new;
  logic [DEPTH-1:0] te_before_new;
  logic [DEPTH-1:0] touch_end_pick;
  logic [13:0] touch_end_x;
  logic any_candidate;
  logic any_before;
  logic [DEPTH-1:0] alloc_pin;
  logic [DEPTH-1:0] free_slot;
  logic [DEPTH-1:0] spare;
  logic [DEPTH-1:0] retirable;
  logic open_release;
  logic [DEPTH-1:0] apply_slot;
  logic [DEPTH-1:0] link_to_new;
  logic [DEPTH-1:0] new_link_found;
  logic [DEPTH-1:0] level_below_new;
  logic [7:0] wind_now;
  logic [7:0] wind_after;
  logic inside_after;
  logic [DEPTH-1:0] covered;
  logic [2**SLOT_BITS-1:0] covered_wide;
  logic [DEPTH-1:0] visible;
  logic [DEPTH-1:0] slot_opaque;

  logic same_x;
  logic need_judge;
  logic eval_free;
  logic judge_free;
  logic slot_ok;
  logic do_apply;
  logic do_judge;
  logic do_touch_end;
  logic do_move;
  logic do_mark;
  logic do_end;
  logic slot_stall;
  logic overflow_now;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          level_above[i][j] = level_greater[pair_index(i, j)];
        end else if (i > j) begin
          level_above[i][j] = !level_greater[pair_index(j, i)];
        end else begin
          level_above[i][j] = 1'b0;
        end
      end
    end
  end

  // touch ends still ahead of the sweep
  always_comb begin
    candidate = slot_valid & ~slot_inside & slot_pending & ~slot_edge;
    for (int j = 0; j < DEPTH; j++) begin
      te_reached[j] = slot_te[j] <= head_xl;
      te_past_new[j] = head_te < slot_te[j];
      te_before_new[j] = slot_te[j] < head_te;
    end
    any_candidate = |candidate;
    // A touch end at the head's own x gets a step of its own, so a move never ends a touch.
    any_before = head_end ? any_candidate : |(candidate & te_reached);

    // the nearest touch end, every slot that shares it included
    touch_end_x = '0;
    for (int j = 0; j < DEPTH; j++) begin
      touch_end_pick[j] = candidate[j];
      for (int i = 0; i < DEPTH; i++) begin
        if (i != j && candidate[i] && te_less[i][j]) begin
          touch_end_pick[j] = 1'b0;
        end
      end
      touch_end_x = touch_end_x | (touch_end_pick[j] ? slot_te[j] : 14'd0);
    end
  end

  // slot allocation and retirement
  always_comb begin
    alloc_pin = (eval_valid ? eval_visible : '0) | job_pin | (walk_busy ? walk_keep : '0) | (job_valid ? job_keep : '0);
    free_slot = ~slot_valid & ~alloc_pin;
    alloc_pick = lowest_one(free_slot);

    // A level that only the open span still holds waits for a stall, so that its next
    // crossing can find its slot again and the open span is not repeated.
    for (int j = 0; j < DEPTH; j++) begin
      spare[j] = slot_valid[j] && !slot_inside[j] && !slot_pending[j]
                 && !(head_cross && head_hit && head_slot[j]);
      retirable[j] = spare[j] && !(eval_valid && eval_visible[j]) && (!open_stack[j] || open_release);
    end
  end

  assign retire_pick = table_clear ? '0 : lowest_one(retirable);
  assign retire_wide = (2 ** SLOT_BITS)'(retire_pick);

  // decision
  always_comb begin
    same_x = head_cross && started && head_xl == sweep_x;
    need_judge = started && !x_judged;
    eval_free = !eval_valid || eval_fire;
    judge_free = !need_judge || eval_free;
    slot_ok = head_hit || |free_slot;

    do_apply = 1'b0;
    do_judge = 1'b0;
    do_touch_end = 1'b0;
    do_move = 1'b0;
    do_mark = 1'b0;
    do_end = 1'b0;

    if (!sweep_dead && head_valid) begin
      if (same_x) begin
        do_apply = slot_ok;
      end else if (started && any_before) begin
        if (judge_free) begin
          do_judge = need_judge;
          do_touch_end = 1'b1;
        end
      end else if (head_cross) begin
        if (judge_free) begin
          do_judge = need_judge;
          do_move = 1'b1;
          do_apply = slot_ok;
        end
      end else if (need_judge) begin
        if (eval_free) begin
          do_judge = 1'b1;
          do_mark = 1'b1;
        end
      end else if (eval_free) begin
        do_end = 1'b1;
      end
    end

    head_consume = do_apply || do_end;
    table_clear = do_end;
    allocate = do_apply && !head_hit;
    apply_slot = head_hit ? head_slot : alloc_pick;
  end

  assign slot_stall = same_x && !slot_ok && !eval_valid && !job_in_valid && !walk_busy && !job_valid;
  assign overflow_now = slot_stall && spare == '0;

  // table update arithmetic
  always_comb begin
    wind_now = '0;
    for (int j = 0; j < DEPTH; j++) begin
      wind_now = wind_now | (head_slot[j] ? slot_wind[j] : 8'd0);
    end
    wind_after = wind_now + (head_dir ? 8'd1 : 8'hFF);
    inside_after = head_attr[A_FILL] ? wind_after[0] : (wind_after != 8'd0);
    for (int j = 0; j < DEPTH; j++) begin
      link_to_new[j] = slot_valid[j] && slot_attr[j][A_LINK +: 10] == head_level;
      new_link_found[j] = slot_valid[j] && !retire_pick[j] && slot_level[j] == head_attr[A_LINK +: 10];
      level_below_new[j] = slot_level[j] < head_level;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_pending <= '0;
      slot_inside <= '0;
      slot_edge <= '0;
      slot_clip_hit <= '0;
      sweep_x <= '0;
      started <= 1'b0;
      x_judged <= 1'b0;
    end else begin
      if (do_touch_end) begin
        sweep_x <= touch_end_x;
        x_judged <= 1'b0;
      end
      if (do_move) begin
        sweep_x <= head_xl;
        x_judged <= 1'b0;
        started <= 1'b1;
      end
      if (do_mark) begin
        x_judged <= 1'b1;
      end
      if (do_end) begin
        started <= 1'b0;
        x_judged <= 1'b0;
      end

      for (int j = 0; j < DEPTH; j++) begin
        // a touch end passes when the sweep reaches it
        if (do_touch_end && touch_end_pick[j]) begin
          slot_pending[j] <= 1'b0;
        end

        if (retire_pick[j]) begin
          slot_valid[j] <= 1'b0;
        end
        if (slot_clip_hit[j] && retire_wide[slot_clip_ptr[j]]) begin
          slot_clip_hit[j] <= 1'b0;
        end

        if (do_apply && apply_slot[j]) begin
          slot_pending[j] <= 1'b1;
          if (head_hit) begin
            slot_wind[j] <= wind_after;
            slot_inside[j] <= inside_after;
            if (te_before_new[j]) begin
              slot_te[j] <= head_te;
            end
            slot_edge[j] <= slot_edge[j] | head_edge;
            for (int i = 0; i < DEPTH; i++) begin
              if (i != j) begin
                te_less[j][i] <= te_less[j][i] & te_past_new[i];
                te_less[i][j] <= te_less[i][j] | te_before_new[i];
              end
            end
          end else begin
            slot_valid[j] <= 1'b1;
            slot_level[j] <= head_level;
            slot_attr[j] <= head_attr;
            slot_wind[j] <= head_dir ? 8'd1 : 8'hFF;
            slot_inside[j] <= 1'b1;
            slot_te[j] <= head_te;
            slot_edge[j] <= head_edge;
            for (int i = 0; i < DEPTH; i++) begin
              if (i != j) begin
                te_less[j][i] <= te_past_new[i];
                te_less[i][j] <= te_before_new[i];
                if (i < j) begin
                  // A slot that holds the same level is a retired one, which never shares a stack
                  // with the new slot, so ties need no order.
                  level_greater[pair_index(i, j)] <= !level_below_new[i];
                end else begin
                  level_greater[pair_index(j, i)] <= level_below_new[i];
                end
              end
            end
            if (head_attr[A_LINK +: 10] == head_level) begin
              slot_clip_hit[j] <= 1'b1;
              slot_clip_ptr[j] <= SLOT_BITS'(j);
            end else begin
              slot_clip_hit[j] <= |new_link_found;
              slot_clip_ptr[j] <= slot_number(new_link_found);
            end
          end
        end

        // levels clipped by the new one point at its slot
        if (allocate && link_to_new[j] && !alloc_pick[j]) begin
          slot_clip_hit[j] <= 1'b1;
          slot_clip_ptr[j] <= slot_number(alloc_pick);
        end

        if (table_clear) begin
          slot_valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_dead <= 1'b0;
      level_overflow <= 1'b0;
    end else begin
      level_overflow <= overflow_now && !sweep_dead;
      if (overflow_now) begin
        sweep_dead <= 1'b1;
      end
    end
  end

  // Stalled for a slot with nothing in flight, the sweep takes one slot from the open span.
  // The pulse is a cycle late and a cycle long, which keeps it off the retirement path.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_release <= 1'b0;
    end else begin
      open_release <= slot_stall && retirable == '0 && spare != '0 && !open_release;
    end
  end

  // retired-level cache
  always_ff @(posedge clk) begin
    if (rst || level_cache_clear) begin
      retired_valid <= '0;
    end else if (retire_pick != '0) begin
      retired_valid <= {retired_valid[2:0], 1'b1};
      for (int k = 1; k < 4; k++) begin
        retired_level[k] <= retired_level[k - 1];
        retired_attr[k] <= retired_attr[k - 1];
      end
      retired_level[0] <= '0;
      retired_attr[0] <= '0;
      for (int j = 0; j < DEPTH; j++) begin
        if (retire_pick[j]) begin
          retired_level[0] <= slot_level[j];
          retired_attr[0] <= slot_attr[j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // first judging stage: coverage, clip filter and opaque levels at the sweep position

  always_comb begin
    covered = slot_valid & (slot_inside | slot_pending);
    covered_wide = (2 ** SLOT_BITS)'(covered);
    for (int j = 0; j < DEPTH; j++) begin
      slot_opaque[j] = slot_attr[j][A_OPAQUE];
      visible[j] = covered[j] && !slot_attr[j][A_CLIP]
                   && (!slot_attr[j][A_CLIP_EN] || (slot_clip_hit[j] && covered_wide[slot_clip_ptr[j]]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eval_valid <= 1'b0;
      eval_visible <= '0;
      eval_opaque <= '0;
    end else if (eval_free) begin
      eval_valid <= do_judge || do_end;
      eval_end <= do_end;
      eval_band_last <= queue[0][F_BAND_LAST];
      eval_page_last <= queue[0][F_PAGE_LAST];
      eval_x <= sweep_x;
      eval_visible <= do_judge ? visible : '0;
      eval_opaque <= do_judge ? (visible & slot_opaque) : '0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // second judging stage: cut below the top opaque level and compare with the open span

  logic [DEPTH-1:0] covered_by_opaque;
  logic [DEPTH-1:0] keep;
  logic job_needed;
  logic job_in_free;
  logic walk_load;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      covered_by_opaque[j] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (eval_opaque[i] && level_above[i][j]) begin
          covered_by_opaque[j] = 1'b1;
        end
      end
    end
    keep = eval_visible & ~covered_by_opaque;
    job_needed = eval_end || open_stale || (keep != open_stack && eval_x < page_width);
    job_in_free = job_count != 3'(JOB_QUEUE) || walk_load;
    eval_fire = eval_valid && (!job_needed || job_in_free);
  end

  assign job_in_valid = job_count != 3'd0;
  assign job_in_end = job_queue[0][DEPTH + 16];
  assign job_in_band_last = job_queue[0][DEPTH + 15];
  assign job_in_page_last = job_queue[0][DEPTH + 14];
  assign job_in_x = job_queue[0][DEPTH +: 14];
  assign job_in_keep = job_queue[0][DEPTH-1:0];

  // slots named by a waiting stack keep their level until the walk has read it
  always_comb begin
    job_pin = '0;
    for (int k = 0; k < JOB_QUEUE; k++) begin
      if (3'(k) < job_count) begin
        job_pin = job_pin | job_queue[k][DEPTH-1:0];
      end
    end
  end

  // A slot taken from the open span may come back with another level in the same place of
  // the mask, so the next stack always starts a span.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_stack <= '0;
      open_stale <= 1'b0;
      job_count <= '0;
    end else begin
      if (eval_fire) begin
        open_stack <= eval_end ? '0 : keep;
        open_stale <= 1'b0;
      end else if (open_release) begin
        open_stale <= 1'b1;
      end
      if (walk_load) begin
        for (int k = 0; k < JOB_QUEUE - 1; k++) begin
          job_queue[k] <= job_queue[k + 1];
        end
      end
      if (eval_fire && job_needed) begin
        job_queue[2'(job_count - 3'(walk_load))] <= {eval_end, eval_band_last, eval_page_last, eval_x, eval_end ? '0 : keep};
      end
      job_count <= job_count + 3'(eval_fire && job_needed) - 3'(walk_load);
    end
  end

  // ---------------------------------------------------------------------------------------
  // stack walk: levels from the top, one a cycle, into the fingerprint
  //
  // The definition of a new stack walks the same slots again through the same picker, so no
  // level list is kept. Its slots stay pinned until the span has gone, and the fingerprint walk
  // pauses while the definition walks.

  logic walk_end;
  logic walk_band_last;
  logic walk_page_last;
  logic walk_background;
  logic [13:0] walk_x;
  logic [52:0] walk_fp;
  logic [DEPTH_BITS-1:0] walk_depth;
  logic pick_valid;
  logic [9:0] pick_level;
  logic [DEPTH-1:0] pick_mask;
  logic [DEPTH-1:0] walk_top;
  logic [9:0] walk_top_level;
  logic def_walk;
  logic [DEPTH-1:0] def_left;
  logic [1:0] def_field;
  logic walk_done;
  logic job_free;

  logic job_end;
  logic job_band_last;
  logic job_page_last;
  logic job_background;
  logic [13:0] job_x;
  logic [52:0] job_fp;
  logic [DEPTH_BITS-1:0] job_depth;
  logic job_consume;

  assign walk_load = job_in_valid && (!walk_busy || (walk_done && job_free));
  assign walk_done = walk_busy && walk_left == '0 && !pick_valid;

  always_comb begin
    pick_mask = def_walk ? def_left : walk_left;
    walk_top_level = '0;
    for (int j = 0; j < DEPTH; j++) begin
      walk_top[j] = pick_mask[j];
      for (int i = 0; i < DEPTH; i++) begin
        if (i != j && pick_mask[i] && level_above[i][j]) begin
          walk_top[j] = 1'b0;
        end
      end
      walk_top_level = walk_top_level | (walk_top[j] ? slot_level[j] : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_left <= '0;
      pick_valid <= 1'b0;
    end else begin
      if (walk_load) begin
        walk_busy <= 1'b1;
        walk_left <= job_in_keep;
        walk_keep <= job_in_keep;
        walk_end <= job_in_end;
        walk_band_last <= job_in_band_last;
        walk_page_last <= job_in_page_last;
        walk_background <= job_in_keep == '0;
        walk_x <= job_in_x;
        walk_fp <= fp_start(5'(count_ones(job_in_keep)));
        walk_depth <= count_ones(job_in_keep);
        pick_valid <= 1'b0;
      end else if (walk_busy) begin
        if (!def_walk) begin
          pick_valid <= walk_left != '0;
          pick_level <= walk_top_level;
          walk_left <= walk_left & ~walk_top;
          if (pick_valid) begin
            walk_fp <= fp_step(walk_fp, pick_level);
          end
        end
        if (walk_done && job_free) begin
          walk_busy <= 1'b0;
        end
      end
    end
  end

  assign job_free = !job_valid || job_consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (job_free) begin
      job_valid <= walk_done;
      job_end <= walk_end;
      job_band_last <= walk_band_last;
      job_page_last <= walk_page_last;
      job_background <= walk_background;
      job_x <= walk_x;
      job_fp <= walk_fp;
      job_depth <= walk_depth;
      job_keep <= walk_keep;
    end
  end

  // ---------------------------------------------------------------------------------------
  // fingerprint cache, hash lookup, definitions and spans

  logic [3:0] fpc_valid;
  logic [52:0] fpc_fp [4];
  logic [9:0] fpc_id [4];
  logic [3:0] fpc_match;
  logic [9:0] fpc_hit_id;
  logic [9:0] span_id;
  logic [52:0] fpc_probe;
  logic def_last_level;
  logic sp_free;
  logic df_free;
  logic hash_answer_valid;
  logic hash_answer_new;
  logic hash_answer_overflow;
  logic [9:0] hash_answer_id;
  logic hash_issue;
  logic hash_miss;
  logic hash_chain;
  logic next_known;
  logic probe_issue;
  logic read_issue;
  logic rq_free;

  // One set of comparators serves both fingerprints: the waiting stack's while idle, and the
  // walked one while a lookup is out, to decide whether its lookup can follow at once.
  always_comb begin
    fpc_probe = (hash_state == HS_WAIT) ? walk_fp : job_fp;
    fpc_hit_id = '0;
    for (int k = 0; k < 4; k++) begin
      fpc_match[k] = fpc_valid[k] && fpc_fp[k] == fpc_probe;
      fpc_hit_id = fpc_hit_id | (fpc_match[k] ? fpc_id[k] : 10'd0);
    end
    sp_free = !sp_valid || sp_ready;
    df_free = !df_valid || df_ready;
    def_walk = hash_state == HS_LEVELS;
    def_last_level = (def_left & ~walk_top) == '0;

    job_consume = 1'b0;
    if (job_valid) begin
      case (hash_state)
        HS_IDLE: begin
          if (!band_wait && sp_free && (job_end || job_background || fpc_match != '0)) begin
            job_consume = 1'b1;
          end
        end
        HS_WAIT: begin
          if (hash_answer_valid && !hash_answer_overflow && !hash_answer_new && sp_free) begin
            job_consume = 1'b1;
          end
        end
        HS_SPAN: begin
          if (sp_free && df_free) begin
            job_consume = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_state <= HS_IDLE;
      band_wait <= 1'b0;
      sp_valid <= 1'b0;
      df_valid <= 1'b0;
      fpc_valid <= '0;
      hash_overflow <= 1'b0;
    end else begin
      hash_overflow <= 1'b0;
      if (sp_ready) begin
        sp_valid <= 1'b0;
      end
      if (df_ready) begin
        df_valid <= 1'b0;
      end

      case (hash_state)
        HS_IDLE: begin
          if (job_valid && !band_wait) begin
            if (job_end || job_background || fpc_match != '0) begin
              if (sp_free) begin
                sp_valid <= 1'b1;
                sp_row_end <= job_end;
                sp_band_last <= job_band_last;
                sp_page_last <= job_page_last;
                sp_background <= !job_end && job_background;
                sp_id <= (job_end || job_background) ? 10'd0 : fpc_hit_id;
                sp_x <= job_end ? 14'd0 : job_x;
                if (job_end && job_band_last) begin
                  band_wait <= 1'b1;
                end
                // most recent first
                if (!job_end && !job_background) begin
                  for (int k = 1; k < 4; k++) begin
                    if (fpc_match[k]) begin
                      for (int m = 1; m <= k; m++) begin
                        fpc_fp[m] <= fpc_fp[m - 1];
                        fpc_id[m] <= fpc_id[m - 1];
                      end
                      fpc_fp[0] <= fpc_fp[k];
                      fpc_id[0] <= fpc_id[k];
                    end
                  end
                end
              end
            end else begin
              hash_state <= hash_issue ? HS_WAIT : HS_ASK;
            end
          end
        end
        HS_ASK: begin
          if (hash_issue) begin
            hash_state <= HS_WAIT;
          end
        end
        HS_WAIT: begin
          if (hash_answer_valid) begin
            if (hash_answer_overflow) begin
              hash_state <= HS_DEAD;
              hash_overflow <= 1'b1;
            end else begin
              span_id <= hash_answer_id;
              fpc_valid <= {fpc_valid[2:0], 1'b1};
              for (int k = 1; k < 4; k++) begin
                fpc_fp[k] <= fpc_fp[k - 1];
                fpc_id[k] <= fpc_id[k - 1];
              end
              fpc_fp[0] <= job_fp;
              fpc_id[0] <= hash_answer_id;
              def_left <= job_keep;
              def_field <= '0;
              if (hash_answer_new) begin
                hash_state <= HS_DEF;
              end else if (sp_free) begin
                sp_valid <= 1'b1;
                sp_row_end <= 1'b0;
                sp_band_last <= 1'b0;
                sp_page_last <= 1'b0;
                sp_background <= 1'b0;
                sp_id <= hash_answer_id;
                sp_x <= job_x;
                hash_state <= hash_issue ? HS_WAIT : HS_IDLE;
              end else begin
                hash_state <= HS_SPAN;
              end
            end
          end
        end
        HS_DEF: begin
          if (df_free) begin
            df_valid <= 1'b1;
            df_data <= {2'b01, 1'b0, 5'(job_depth), 14'd0, span_id};
            df_last <= 1'b0;
            hash_state <= HS_LEVELS;
          end
        end
        // three levels a record, each put into place as the picker gives it
        HS_LEVELS: begin
          if (def_field != 2'd0 || df_free) begin
            case (def_field)
              2'd0: df_data <= {2'b10, walk_top_level, 20'd0};
              2'd1: df_data[19:10] <= walk_top_level;
              default: df_data[9:0] <= walk_top_level;
            endcase
            def_left <= def_left & ~walk_top;
            def_field <= def_field + 2'd1;
            if (def_field == 2'd2 || def_last_level) begin
              df_valid <= 1'b1;
              df_last <= def_last_level;
              def_field <= '0;
            end
            if (def_last_level) begin
              hash_state <= HS_SPAN;
            end
          end
        end
        HS_SPAN: begin
          // the definition has left before the span goes
          if (sp_free && df_free) begin
            sp_valid <= 1'b1;
            sp_row_end <= 1'b0;
            sp_band_last <= 1'b0;
            sp_page_last <= 1'b0;
            sp_background <= 1'b0;
            sp_id <= span_id;
            sp_x <= job_x;
            hash_state <= HS_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (band_go) begin
        band_wait <= 1'b0;
        fpc_valid <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // request port: probe first, then the hash lookup, then level reads

  logic [4:0] reads_open;
  logic probe_ready;

  assign rq_free = !rq_valid || rq_ready;
  assign reads_open = read_issue_tag - read_answer_tag;
  assign probe_ready = probe_pending && rq_free && hash_state != HS_WAIT && reads_open == 5'd0;
  assign probe_issue = probe_ready;
  assign hash_miss = hash_state == HS_IDLE && job_valid && !band_wait && !job_end && !job_background && fpc_match == '0;

  // a lookup that follows a known stack goes out with that stack's span
  assign next_known = walk_fp == job_fp || fpc_match != '0;

  assign hash_chain = hash_state == HS_WAIT && hash_answer_valid && !hash_answer_overflow && !hash_answer_new && sp_free
                      && walk_done && !walk_end && !walk_background && !next_known;
  assign hash_issue = !probe_issue && rq_free && (hash_state == HS_ASK || hash_miss || hash_chain) && !probe_pending && !probe_waiting;
  assign read_issue = !probe_issue && !hash_issue && rq_free && read_count != 3'd0 && !probe_waiting;
  assign read_pop = read_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
    end else if (rq_free) begin
      rq_valid <= probe_issue || hash_issue || read_issue;
      rq_fp <= '0;
      if (probe_issue) begin
        rq_kind <= REQ_PROBE;
        rq_bank <= probe_bank_held;
        rq_addr <= probe_addr_held;
      end else if (hash_issue) begin
        rq_kind <= REQ_HASH;
        rq_bank <= {2'b10, hash_chain ? walk_fp[0] : job_fp[0]};
        rq_addr <= hash_chain ? walk_fp[9:0] : job_fp[9:0];
        rq_fp <= hash_chain ? walk_fp : job_fp;
      end else begin
        rq_kind <= REQ_LEVEL;
        rq_bank <= {1'b0, read_queue[0][1:0]};
        rq_addr <= read_queue[0];
      end
    end
  end

  // level read queue; a read's tag is its place in the response order
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_issue_tag <= '0;
    end else begin
      if (read_pop) begin
        for (int k = 0; k < READ_QUEUE - 1; k++) begin
          read_queue[k] <= read_queue[k + 1];
        end
      end
      if (insert && need_read) begin
        read_queue[2'(read_count - 3'(read_pop))] <= in_level;
        read_issue_tag <= read_issue_tag + 5'd1;
      end
      read_count <= read_count + 3'(insert && need_read) - 3'(read_pop);
    end
  end

  // response registers
  logic probe_level_bank;

  assign probe_level_bank = !probe_bank_held[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_answer_valid <= 1'b0;
      read_answer_tag <= '0;
      hash_answer_valid <= 1'b0;
    end else begin
      read_answer_valid <= lv_valid && !(probe_waiting && probe_level_bank);
      read_answer_attr <= attr_pack(lv_data[22:0]);
      read_answer_number <= read_answer_tag;
      if (lv_valid && !(probe_waiting && probe_level_bank)) begin
        read_answer_tag <= read_answer_tag + 5'd1;
      end
      hash_answer_valid <= hs_valid && !(probe_waiting && !probe_level_bank);
      hash_answer_id <= hs_id;
      hash_answer_new <= hs_new;
      hash_answer_overflow <= hs_overflow;
    end
  end

  // ---------------------------------------------------------------------------------------
  // access probe

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_pending <= 1'b0;
      probe_waiting <= 1'b0;
      probe_done <= 1'b0;
      probe_cycles <= '0;
      probe_data <= '0;
      probe_count <= '0;
    end else begin
      // a start while the read is out is dropped
      if (probe_start && !probe_waiting) begin
        probe_pending <= 1'b1;
        probe_done <= 1'b0;
        probe_bank_held <= probe_bank;
        probe_addr_held <= probe_addr;
      end else if (probe_issue) begin
        probe_pending <= 1'b0;
        probe_waiting <= 1'b1;
        probe_count <= '0;
      end else if (probe_waiting) begin
        if (probe_count != 8'hFF) begin
          probe_count <= probe_count + 8'd1;
        end
        if (probe_level_bank ? lv_valid : hs_valid) begin
          probe_waiting <= 1'b0;
          probe_done <= 1'b1;
          probe_cycles <= (probe_count == 8'hFF) ? 8'hFF : probe_count + 8'd1;
          probe_data <= probe_level_bank ? {32'd0, lv_data} : hs_data;
        end
      end
    end
  end

  assign probe_busy = probe_pending || probe_waiting;

  // ---------------------------------------------------------------------------------------
  // idle

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= in_count == 2'd0 && win_count == '0 && queue_count == 2'd0 && !started
              && !eval_valid && !job_in_valid && !walk_busy && !job_valid
              && hash_state == HS_IDLE && read_count == 3'd0 && reads_open == 5'd0
              && !rq_valid && !df_valid && !sp_valid && !probe_pending && !probe_waiting;
    end
  end

endmodule
