// -----------------------------------------------------------------------------
// pfe_reset_sync.sv  Reset synchronizer, active-high output
// -----------------------------------------------------------------------------

// The kit's scan flops have no asynchronous reset, so the reset is sampled like any
// other asynchronous input. Assertion and release both take two edges.
module pfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
