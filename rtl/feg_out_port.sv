// Output port: 32-bit records from the core sent as two 16-bit transfers.
// Records cross to out_board_clk through a sixteen-record dual-clock FIFO (ADDR_BITS 4).
// Each transition of the asynchronous out_credit pin returns eight records
// of credit, and a record is started only while at least one is held.
module feg_out_port (
  // core side
  input  logic        clk,
  input  logic        rst,
  input  logic        or_valid,
  output logic        or_ready,
  input  logic [31:0] or_data,

  // out_board_clk side
  input  logic        out_clk_domain,
  input  logic        out_rst,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_credit
);

  logic        head_valid;
  logic        head_ready;
  logic [31:0] head_data;

  logic        credit_level;
  logic        credit_seen;
  logic        credit_edge;
  logic [2:0]  reset_tail;
  logic [7:0]  credit;
  logic [8:0]  credit_sum;
  logic        send_low;
  logic        send_high;
  logic [15:0] high_half;

  // core to board clock
  feg_async_fifo #(.WIDTH(32), .ADDR_BITS(4)) u_fifo (
    .wr_clk   (clk),
    .wr_rst   (rst),
    .wr_en    (or_valid),
    .wr_data  (or_data),
    .wr_ready (or_ready),
    .wr_full  (),
    .wr_free  (),
    .rd_clk   (out_clk_domain),
    .rd_rst   (out_rst),
    .rd_valid (head_valid),
    .rd_ready (head_ready),
    .rd_data  (head_data)
  );

  // credit returns
  // The synchronizer and the last seen level keep running through out_rst,
  // and the count stays cleared for three more cycles, while a level change
  // made before the reset ended is still on its way through the sync. The
  // level at the end of reset is so the reference, and a transition in the
  // first cycle after it is counted.
  feg_sync #(.WIDTH(1), .STAGES(3)) u_credit_sync (
    .clk (out_clk_domain),
    .rst (1'b0),
    .d   (out_credit),
    .q   (credit_level)
  );

  always_ff @(posedge out_clk_domain) begin
    credit_seen <= credit_level;
  end

  assign credit_edge = credit_level != credit_seen;

  // transfer sequencing
  assign send_low = head_valid && credit != 8'd0 && !send_high;
  assign head_ready = send_low;

  always_comb begin
    credit_sum = {1'b0, credit} - {8'd0, send_low};
    if (credit_edge) begin
      credit_sum = credit_sum + 9'd8;
    end
  end

  always_ff @(posedge out_clk_domain) begin
    reset_tail <= {reset_tail[1:0], out_rst};
  end

  always_ff @(posedge out_clk_domain) begin
    if (out_rst || reset_tail != 3'd0) begin
      credit <= '0;
    end else if (credit_sum[8]) begin
      credit <= 8'd255;
    end else begin
      credit <= credit_sum[7:0];
    end
  end

  always_ff @(posedge out_clk_domain) begin
    if (out_rst) begin
      send_high <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      send_high <= send_low;
      out_valid <= send_low || send_high;
    end
  end

  always_ff @(posedge out_clk_domain) begin
    if (send_low) begin
      out_data <= head_data[15:0];
      high_half <= head_data[31:16];
    end else if (send_high) begin
      out_data <= high_half;
    end
  end

endmodule
