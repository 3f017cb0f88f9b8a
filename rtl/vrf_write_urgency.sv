// ============================================================================
// vrf_write_urgency.sv
// Refusal count and urgent flag of one request
// ============================================================================

module vrf_write_urgency (
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic granted,
  output logic urgent
);

  import vrf_pkg::STARVE_LIMIT;

  logic [4:0] refusals_q;

  // The count stops at the limit, so its top bit alone is the flag.
  always_ff @(posedge clk) begin
    if (reset | ~request | granted) begin
      refusals_q <= 5'd0;
    end else if (refusals_q != 5'(STARVE_LIMIT)) begin
      refusals_q <= refusals_q + 5'd1;
    end
  end

  assign urgent = refusals_q[4];

endmodule
