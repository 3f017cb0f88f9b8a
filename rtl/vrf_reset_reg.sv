// ============================================================================
// vrf_reset_reg.sv
// Registered synchronous reset with test hold
// ============================================================================

module vrf_reset_reg (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Shift must never see a reset, whatever the chain loads into rst_n_q.
  assign reset = ~rst_n_q & ~test_mode;

endmodule
