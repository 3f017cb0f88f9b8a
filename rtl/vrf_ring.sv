// ============================================================================
// vrf_ring.sv
// Ring segment, enables, counters and their handshakes
// ============================================================================

module vrf_ring (
  input  logic       clk,
  input  logic       reset,
  input  logic       test_mode,
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic       ring_in,
  input  logic       ring_shift,
  input  logic       ring_capture,
  input  logic       ring_update,
  output logic       ring_out,
  output logic       compress_enable,
  output logic       affine_enable,
  output logic       count_enable,
  input  logic [3:0] served_full,
  input  logic [3:0] served_compressed,
  input  logic [3:0] read_conflict,
  input  logic [1:0] commit_full,
  input  logic [1:0] commit_uniform,
  input  logic [1:0] commit_affine,
  input  logic [1:0] stall
);

  logic         ring_reset;
  logic [2:0]   enable_bits;
  logic         update_start;
  logic         update_busy;
  logic         update_ack_synced;
  logic         update_request_synced;
  logic         update_arrived;
  logic         capture_start;
  logic         capture_busy;
  logic         capture_ack_synced;
  logic         capture_request_synced;
  logic         capture_arrived;
  logic         capture_returned;
  logic         capture_load;
  logic         snapshot_clk;
  logic [223:0] next_counts;

  logic         update_request_q;
  logic         update_seen_q;
  logic         update_ack_q;
  logic         capture_request_q;
  logic         capture_live_q;
  logic         capture_seen_q;
  logic         capture_ack_q;
  logic [2:0]   shadow_q;
  logic [2:0]   enables_q;
  logic [224:0] snapshot_q;

  // ==========================================================================
  // Ring clock side
  // ==========================================================================

  vrf_reset_reg u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  vrf_ring_segment u_segment (
    .clk         (clk_ring),
    .reset       (ring_reset),
    .test_mode   (test_mode),
    .shift       (ring_shift),
    .shift_in    (ring_in),
    .load        (capture_load),
    .load_bits   (snapshot_q),
    .enable_bits (enable_bits)
  );

  assign ring_out = enable_bits[0];

  // Requests, ignored while their handshake is outstanding
  assign update_busy   = update_request_q ^ update_seen_q;
  assign capture_busy  = capture_request_q ^ capture_seen_q;
  assign update_start  = ring_update & ~update_busy & ~ring_reset;
  assign capture_start = ring_capture & ~capture_busy & ~ring_reset;

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      shadow_q <= 3'd0;
    end else if (update_start) begin
      shadow_q <= enable_bits;
    end
  end

  // The toggles and their synchronizers have no reset. A ring reset leaves
  // the request toggles alone, since any change would reach the core as a
  // request, and the acknowledges below follow the synchronized requests in
  // and out of core reset. No reset can therefore show an event to either
  // side, and an acknowledge that returns during a ring reset is taken
  // without a load.
  always_ff @(posedge clk_ring) begin
    if (update_start) begin
      update_request_q <= ~update_request_q;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (capture_start) begin
      capture_request_q <= ~capture_request_q;
    end
  end

  vrf_sync u_update_ack_sync (
    .clk (clk_ring),
    .d   (update_ack_q),
    .q   (update_ack_synced)
  );

  vrf_sync u_capture_ack_sync (
    .clk (clk_ring),
    .d   (capture_ack_q),
    .q   (capture_ack_synced)
  );

  // Acknowledge edges, the segment load at K+3
  always_ff @(posedge clk_ring) begin
    update_seen_q  <= update_ack_synced;
    capture_seen_q <= capture_ack_synced;
  end

  assign capture_returned = capture_ack_synced ^ capture_seen_q;

  // A capture abandoned by a ring reset loads nothing, even when its
  // acknowledge returns after the reset has ended.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      capture_live_q <= 1'b0;
    end else if (capture_start) begin
      capture_live_q <= 1'b1;
    end else if (capture_returned) begin
      capture_live_q <= 1'b0;
    end
  end

  assign capture_load = capture_returned & capture_live_q;

  // ==========================================================================
  // Core clock side
  // ==========================================================================

  vrf_sync u_update_request_sync (
    .clk (clk),
    .d   (update_request_q),
    .q   (update_request_synced)
  );

  vrf_sync u_capture_request_sync (
    .clk (clk),
    .d   (capture_request_q),
    .q   (capture_request_synced)
  );

  // Request edges, each answered at once
  always_ff @(posedge clk) begin
    update_ack_q  <= update_request_synced;
    capture_ack_q <= capture_request_synced;
  end

  assign update_arrived  = update_request_synced ^ update_ack_q;
  assign capture_arrived = capture_request_synced ^ capture_ack_q;

  // Applied enables, all 1 after a core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      enables_q <= 3'b111;
    end else if (update_arrived) begin
      enables_q <= shadow_q;
    end
  end

  assign compress_enable = enables_q[0];
  assign affine_enable   = enables_q[1];
  assign count_enable    = enables_q[2];

  // Counters
  vrf_counters u_counters (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .count_enable      (enables_q[2]),
    .commit_full       (commit_full),
    .commit_uniform    (commit_uniform),
    .commit_affine     (commit_affine),
    .served_full       (served_full),
    .served_compressed (served_compressed),
    .read_conflict     (read_conflict),
    .stall             (stall),
    .next_counts       (next_counts)
  );

  // Snapshot, held until the next capture request
  vrf_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (capture_arrived),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= {next_counts, ~reset};
  end

endmodule
