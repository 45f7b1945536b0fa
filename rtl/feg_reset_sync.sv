// Reset synchronizer, assert and release through two flops
module feg_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // The reset is asserted and released on the domain's own clock, so a domain
  // is reset only while its clock runs.
  logic [1:0] chain;

  always_ff @(posedge clk) begin
    chain[0] <= rst_in;
    chain[1] <= chain[0];
  end

  assign rst_out = chain[1];

endmodule
