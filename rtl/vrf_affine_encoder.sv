// ============================================================================
// vrf_affine_encoder.sv
// Stored form and stride of a merged value
// ============================================================================

module vrf_affine_encoder (
  input  logic [255:0] value,
  input  logic         compress_enable,
  input  logic         affine_enable,
  output logic [1:0]   tag,
  output logic [31:0]  stride
);

  import vrf_pkg::TAG_UNIFORM;
  import vrf_pkg::TAG_AFFINE;
  import vrf_pkg::TAG_FULL;

  logic [31:0] lane [0:7];
  logic [6:1]  step_equal;
  logic        on_line;
  logic        flat;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign lane[k] = value[32*k +: 32];
  end

  // Stride and uniform test
  assign stride = lane[1] - lane[0];
  assign flat   = (lane[1] == lane[0]);

  // Second differences, lane k+1 - 2 * lane k + lane k-1 == 0
  // Each is tested as lane k+1 + lane k-1 + ~(lane k << 1) + 1 == 0, reduced
  // by one carry-save row (the +1 enters as carry bit 0) and a zero-sum test
  // that needs no carry chain: x + y == 0 exactly when x ^ y == (x | y) << 1.
  for (genvar k = 1; k < 7; k++) begin : g_step
    logic [31:0] twice_inverted;
    logic [31:0] sum;
    logic [30:0] majority;
    logic [31:0] carry;

    assign twice_inverted = ~{lane[k][30:0], 1'b0};
    assign sum            = lane[k+1] ^ lane[k-1] ^ twice_inverted;
    assign majority       = (lane[k+1][30:0] & lane[k-1][30:0]) | (lane[k+1][30:0] & twice_inverted[30:0]) | (lane[k-1][30:0] & twice_inverted[30:0]);
    assign carry          = {majority, 1'b1};
    assign step_equal[k]  = ((sum ^ carry) == {sum[30:0] | carry[30:0], 1'b0});
  end

  assign on_line = &step_equal;

  // Stored form
  always_comb begin
    if (compress_enable & on_line & flat) begin
      tag = TAG_UNIFORM;
    end else if (compress_enable & affine_enable & on_line) begin
      tag = TAG_AFFINE;
    end else begin
      tag = TAG_FULL;
    end
  end

endmodule
