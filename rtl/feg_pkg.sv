// Shared sizes and the stack fingerprint
package feg_pkg;

  localparam int LEVEL_DEPTH = 12;
  localparam int SORT_WINDOW = 8;

  // shallow edges: slope of at least 16 px a row (8.8), held by the stepper's side store
  // The stepper loads its side entries in the first cycles of a pass, before the first read
  // reaches them, so SIDE_EDGES must stay at 3 or below.
  localparam int SHALLOW_SLOPE = 4096;
  localparam int SIDE_EDGES = 2;

  // lane request kinds
  localparam logic [1:0] REQ_LEVEL = 2'd0;
  localparam logic [1:0] REQ_HASH = 2'd1;
  localparam logic [1:0] REQ_PROBE = 2'd2;

  // decoder to stepper command kinds
  localparam logic [1:0] CMD_EDGE = 2'd0;
  localparam logic [1:0] CMD_GROUP = 2'd1;
  localparam logic [1:0] CMD_PAGE_START = 2'd2;
  localparam logic [1:0] CMD_PAGE_END = 2'd3;

  // output marker kinds
  localparam logic [3:0] MARK_GROUP_END = 4'd0;
  localparam logic [3:0] MARK_BAND_END = 4'd1;
  localparam logic [3:0] MARK_PAGE_END = 4'd2;
  localparam logic [3:0] MARK_ABORT = 4'd3;

  // fingerprint spread of one level
  function automatic logic [52:0] fp_spread(input logic [9:0] level);
    logic [52:0] spread;
    spread = '0;
    spread[9:0] = level;
    spread[20:11] = level ^ 10'h3A5;
    spread[31:22] = level ^ 10'h1C3;
    spread[42:33] = level ^ 10'h2F1;
    spread[52:43] = level ^ 10'h0D6;
    return spread;
  endfunction

  function automatic logic [52:0] fp_start(input logic [4:0] depth);
    logic [52:0] product;
    product = 53'(depth) * 53'h1F3D5B79;
    return product;
  endfunction

  // one level into the fingerprint, top of the stack first
  function automatic logic [52:0] fp_step(input logic [52:0] state, input logic [9:0] level);
    logic [52:0] rotated;
    rotated = {state[35:0], state[52:36]};
    return rotated + fp_spread(level);
  endfunction

endpackage
