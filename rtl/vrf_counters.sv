// ============================================================================
// vrf_counters.sv
// Write, read and stall event counters
// ============================================================================

module vrf_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         count_enable,
  input  logic [1:0]   commit_full,
  input  logic [1:0]   commit_uniform,
  input  logic [1:0]   commit_affine,
  input  logic [3:0]   served_full,
  input  logic [3:0]   served_compressed,
  input  logic [3:0]   read_conflict,
  input  logic [1:0]   stall,
  output logic [223:0] next_counts
);

  logic [2:0]  events [0:6];
  logic [2:0]  added  [0:6];

  // Events of the edge, in segment order
  assign events[0] = {1'b0, 2'(commit_full[0])    + 2'(commit_full[1])};
  assign events[1] = {1'b0, 2'(commit_uniform[0]) + 2'(commit_uniform[1])};
  assign events[2] = {1'b0, 2'(commit_affine[0])  + 2'(commit_affine[1])};
  assign events[3] = 3'(served_full[0])       + 3'(served_full[1])       + 3'(served_full[2])       + 3'(served_full[3]);
  assign events[4] = 3'(served_compressed[0]) + 3'(served_compressed[1]) + 3'(served_compressed[2]) + 3'(served_compressed[3]);
  assign events[5] = 3'(read_conflict[0])     + 3'(read_conflict[1])     + 3'(read_conflict[2])     + 3'(read_conflict[3]);
  assign events[6] = {1'b0, 2'(stall[0])          + 2'(stall[1])};

  // Counters, wrapping at 32 bits
  // The capture takes the value each counter holds after this edge, so a
  // snapshot taken in a core reset reads 0 with no gates of its own.
  for (genvar c = 0; c < 7; c++) begin : g_counter
    logic        count_clk;
    logic [31:0] count_q;

    assign added[c] = events[c] & {3{count_enable}};

    assign next_counts[32*c +: 32] = reset ? 32'd0 : count_q + {29'd0, added[c]};

    vrf_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (reset | (|added[c])),
      .test_mode (test_mode),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      count_q <= next_counts[32*c +: 32];
    end
  end

endmodule
