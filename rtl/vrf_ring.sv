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
  output logic       write_hold,
  input  logic [1:0] write_valid,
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
  logic         update_idle;
  logic         update_load;
  logic         update_start;
  logic         update_ack_synced;
  logic         update_request_synced;
  logic         update_arrived;
  logic         capture_idle;
  logic         capture_start;
  logic         capture_ack_synced;
  logic         capture_request_synced;
  logic         capture_arrived;
  logic         capture_load;
  logic         reload_synced;
  logic         snapshot_clk;
  logic [1:0]   stall_events;
  logic [223:0] next_counts;

  logic         update_request_q;
  logic         update_ack_q;
  logic         capture_request_q;
  logic         capture_ack_q;
  logic         reload_request_q;
  logic         update_pending_q;
  logic [3:0]   shadow_q;
  logic [2:0]   enables_q;
  logic [1:0]   hold_stall_q;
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

  vrf_sync u_reload_sync (
    .clk (clk_ring),
    .d   (reload_request_q),
    .q   (reload_synced)
  );

  // New requests, only on an idle handshake. Every ring_update loads the
  // shadow, and one that finds the handshake busy waits as a pending update.
  // The reload and a pending update run an update that leaves the shadow
  // alone.
  assign update_idle   = ~update_request_q & ~update_ack_synced & ~ring_reset;
  assign capture_idle  = ~capture_request_q & ~capture_ack_synced & ~ring_reset;
  assign update_load   = ring_update & ~ring_reset;
  assign update_start  = (ring_update | update_pending_q | reload_synced) & update_idle;
  assign capture_start = ring_capture & capture_idle;

  // Shadow, bit 3 valid. Loading it on a busy handshake is safe, because the
  // core took it for that handshake within four clk edges of its start.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      shadow_q <= 4'd0;
    end else if (update_load) begin
      shadow_q <= {1'b1, enable_bits};
    end
  end

  // Pending update, cleared where it starts
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      update_pending_q <= 1'b0;
    end else if (update_idle) begin
      update_pending_q <= 1'b0;
    end else if (ring_update) begin
      update_pending_q <= 1'b1;
    end
  end

  // Request levels, lowered once the acknowledge is seen. A ring reset can
  // clear a request that the core has not acted on yet. The core still takes
  // it, because the level was high for a whole ring period and the core acts
  // within four clk edges.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      update_request_q <= 1'b0;
    end else if (update_request_q & update_ack_synced) begin
      update_request_q <= 1'b0;
    end else if (update_start) begin
      update_request_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      capture_request_q <= 1'b0;
    end else if (capture_request_q & capture_ack_synced) begin
      capture_request_q <= 1'b0;
    end else if (capture_start) begin
      capture_request_q <= 1'b1;
    end
  end

  // An acknowledge seen while the request is low belongs to a request that a
  // ring reset cleared, and loads nothing.
  assign capture_load = capture_request_q & capture_ack_synced;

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

  // The acknowledges have no reset and copy the synchronized requests in and
  // out of core reset, so a core reset never shows the ring a false edge.
  always_ff @(posedge clk) begin
    update_ack_q  <= update_request_synced;
    capture_ack_q <= capture_request_synced;
  end

  assign update_arrived  = update_request_synced & ~update_ack_q;
  assign capture_arrived = capture_request_synced & ~capture_ack_q;

  // Applied enables, reloaded after every core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      enables_q <= 3'b111;
    end else if (update_arrived) begin
      enables_q <= shadow_q[3] ? shadow_q[2:0] : 3'b111;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reload_request_q <= 1'b1;
    end else if (update_arrived) begin
      reload_request_q <= 1'b0;
    end
  end

  assign compress_enable = enables_q[0];
  assign affine_enable   = enables_q[1];
  assign write_hold      = reload_request_q;

  // Write stalls while held for the reload, which the write path cannot see
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_stall_q <= 2'b00;
    end else begin
      hold_stall_q <= write_valid & {2{reload_request_q}};
    end
  end

  assign stall_events = stall | hold_stall_q;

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
    .stall             (stall_events),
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
