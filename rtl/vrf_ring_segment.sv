// ============================================================================
// vrf_ring_segment.sv
// 228-bit ring shift register with snapshot load
// ============================================================================

module vrf_ring_segment (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         shift,
  input  logic         shift_in,
  input  logic         load,
  input  logic [224:0] load_bits,
  output logic [2:0]   enable_bits
);

  logic         shift_applied;
  logic         low_clk;
  logic         high_clk;
  logic [2:0]   low_q;
  logic [224:0] high_q;

  // The load wins over a shift at the same edge, and that shift is lost.
  assign shift_applied = shift & ~load;

  // Bits 2 to 0, the enables
  vrf_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (reset | shift_applied),
    .test_mode (test_mode),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (reset) begin
      low_q <= 3'd0;
    end else begin
      low_q <= {high_q[0], low_q[2:1]};
    end
  end

  // Bits 227 to 3, the snapshot
  vrf_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (reset | shift_applied | load),
    .test_mode (test_mode),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (reset) begin
      high_q <= 225'd0;
    end else if (load) begin
      high_q <= load_bits;
    end else begin
      high_q <= {shift_in, high_q[224:1]};
    end
  end

  assign enable_bits = low_q;

endmodule
