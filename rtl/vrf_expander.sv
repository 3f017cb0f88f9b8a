// ============================================================================
// vrf_expander.sv
// Two-stage affine expansion unit
// ============================================================================

module vrf_expander (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         load_products,
  input  logic         load_lanes,
  input  logic [31:0]  base,
  input  logic [31:0]  stride,
  output logic [255:0] lanes
);

  logic        products_clk;
  logic        lanes_clk;
  logic [31:0] base_q;
  logic [31:0] product_q [0:7];
  logic [31:0] double_stride;
  logic [31:0] quad_stride;
  logic [31:0] octo_stride;

  vrf_clock_gate u_products_gate (
    .clk       (clk),
    .enable    (load_products),
    .test_mode (test_mode),
    .gated_clk (products_clk)
  );

  vrf_clock_gate u_lanes_gate (
    .clk       (clk),
    .enable    (load_lanes),
    .test_mode (test_mode),
    .gated_clk (lanes_clk)
  );

  // Lane products, one add at most
  assign double_stride = {stride[30:0], 1'b0};
  assign quad_stride   = {stride[29:0], 2'b0};
  assign octo_stride   = {stride[28:0], 3'b0};

  always_ff @(posedge products_clk) begin
    base_q       <= base;
    product_q[0] <= 32'd0;
    product_q[1] <= stride;
    product_q[2] <= double_stride;
    product_q[3] <= double_stride + stride;
    product_q[4] <= quad_stride;
    product_q[5] <= quad_stride + stride;
    product_q[6] <= quad_stride + double_stride;
    product_q[7] <= octo_stride - stride;
  end

  // Lane sums
  always_ff @(posedge lanes_clk) begin
    for (int k = 0; k < 8; k++) begin
      lanes[32*k +: 32] <= base_q + product_q[k];
    end
  end

endmodule
