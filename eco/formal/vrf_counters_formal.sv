// ============================================================================
// vrf_counters_formal.sv
// Saturating interval counter properties for vrf_counters
// ============================================================================

module vrf_counters_formal (
  input logic         clk,
  input logic         reset,
  input logic         test_mode,
  input logic         count_enable,
  input logic         capture,
  input logic [1:0]   commit_full,
  input logic [1:0]   commit_uniform,
  input logic [1:0]   commit_affine,
  input logic [3:0]   served_full,
  input logic [3:0]   served_compressed,
  input logic [3:0]   read_conflict,
  input logic [1:0]   stall
);

  localparam logic [31:0] FULL = 32'hFFFF_FFFF;

  logic [223:0] next_counts;

  // Block under test
  // The release 1.0 counters have no capture port. CAPTURE_PORT_ABSENT
  // leaves the input unconnected so that the same checks run on them.
  vrf_counters dut (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .count_enable      (count_enable),
`ifndef CAPTURE_PORT_ABSENT
    .capture           (capture),
`endif
    .commit_full       (commit_full),
    .commit_uniform    (commit_uniform),
    .commit_affine     (commit_affine),
    .served_full       (served_full),
    .served_compressed (served_compressed),
    .read_conflict     (read_conflict),
    .stall             (stall),
    .next_counts       (next_counts)
  );

  // Event bits per counter
  logic [3:0] event_bits [0:6];

  assign event_bits[0] = {2'b00, commit_full};
  assign event_bits[1] = {2'b00, commit_uniform};
  assign event_bits[2] = {2'b00, commit_affine};
  assign event_bits[3] = served_full;
  assign event_bits[4] = served_compressed;
  assign event_bits[5] = read_conflict;
  assign event_bits[6] = {2'b00, stall};

  // First edge seen
  // The design registers start at any value, so the register check waits
  // for one edge of clk to have a reference to compare with.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  for (genvar c = 0; c < 7; c++) begin : g_check
    logic [31:0] held;
    logic [31:0] increment;
    logic [31:0] headroom;
    logic        overflow;
    logic [31:0] snapshot_expected;
    logic [31:0] register_expected;
    logic [31:0] register_expected_q;
    logic [31:0] previous_q;
    logic        restart_q;
    logic        carry_q;

    // Reference next values
    assign held      = dut.g_counter[c].count_q;
    assign increment = count_enable ? 32'($countones(event_bits[c])) : 32'd0;
    assign headroom  = FULL - held;
    assign overflow  = increment > headroom;

    assign snapshot_expected = reset ? 32'd0 : (overflow ? FULL : held + increment);
    assign register_expected = capture ? 32'd0 : snapshot_expected;

    always_ff @(posedge clk) begin
      register_expected_q <= register_expected;
    end

    // Snapshot value
    always_comb begin
      if (reset) begin
        reset_clear: assert (next_counts[32*c +: 32] == 32'd0);
      end else if (overflow) begin
        count_saturate: assert (next_counts[32*c +: 32] == FULL);
      end else begin
        count_sum: assert (next_counts[32*c +: 32] == held + increment);
      end
    end

    // Register value after the edge
    // count_q is clocked through its own gate, so a gate that stays shut
    // when the value must change leaves count_q behind the reference.
    always_comb begin
      if (started) begin
        register_next: assert (held == register_expected_q);
      end
    end

    // Carry and restart through the gate
    always_ff @(posedge clk) begin
      previous_q <= held;
      restart_q  <= capture && !reset;
      carry_q    <= overflow && !reset && !capture;
    end

    always_comb begin
      if (started) begin
        carry_taken: cover (carry_q && previous_q != FULL && held == FULL);
        restart_taken: cover (restart_q && previous_q != 32'd0 && held == 32'd0);
      end
    end
  end

endmodule
