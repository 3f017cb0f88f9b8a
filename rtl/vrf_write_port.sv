// ============================================================================
// vrf_write_port.sv
// One writeback port from input buffer to commit
// ============================================================================

module vrf_write_port (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,
  input  logic          wb_valid,
  output logic          wb_ready,
  input  logic [7:0]    wb_addr,
  input  logic [7:0]    wb_mask,
  input  logic [255:0]  wb_data,
  output logic          wb_done,
  input  logic [5:0]    accept_seq,
  output logic          accepted,
  input  logic          compress_enable,
  input  logic          affine_enable,
  input  logic [511:0]  tags,
  input  logic [1023:0] main_capture,
  input  logic [255:0]  side_capture,
  output logic          old_valid,
  output logic          old_main,
  output logic [7:0]    old_addr,
  output logic [5:0]    old_seq,
  output logic          old_urgent,
  input  logic [3:0]    old_grant,
  output logic          com_valid,
  output logic          com_full,
  output logic [7:0]    com_addr,
  output logic [5:0]    com_seq,
  output logic          com_urgent,
  output logic [1:0]    com_tag,
  output logic [255:0]  com_data,
  input  logic [3:0]    com_grant,
  output logic [4:0]    entry_valid,
  output logic [39:0]   entry_addr,
  output logic [29:0]   entry_seq,
  input  logic [4:0]    other_valid,
  input  logic [39:0]   other_addr,
  input  logic [29:0]   other_seq,
  output logic          commit_full,
  output logic          commit_uniform,
  output logic          commit_affine,
  output logic          stall
);

  logic         head_valid;
  logic [7:0]   head_addr;
  logic [7:0]   head_mask;
  logic [255:0] head_data;
  logic [5:0]   head_seq;
  logic         skid_valid;
  logic [7:0]   skid_addr;
  logic [5:0]   skid_seq;

  logic         stage_valid_q;
  logic         stage_wait_q;
  logic         stage_lookup_q;
  logic         stage_ready_q;
  logic         old_valid_q;
  logic         old_main_q;
  logic [2:0]   old_phase_q;
  logic [7:0]   stage_addr_q;
  logic [7:0]   stage_mask_q;
  logic [5:0]   stage_seq_q;
  logic [255:0] stage_data;

  logic         stage_clk;
  logic [7:0]   lane_clk;
  logic [7:0]   lane_load;
  logic         leave;
  logic         take;
  logic         decide;
  logic         head_partial;
  logic         stage_partial;
  logic         head_go;
  logic         stage_go;
  logic         go;
  logic         partial;
  logic         stage_full;
  logic         old_granted;
  logic         merge;
  logic         load_products;
  logic         load_lanes;
  logic [255:0] main_old;
  logic [63:0]  side_old;
  logic [255:0] expanded;
  logic [255:0] old_lanes;
  logic [1:0]   encoded_tag;
  logic [31:0]  encoded_stride;
  logic         commit_space;
  logic [1:0]   slot_valid;
  logic [15:0]  slot_addr;
  logic [11:0]  slot_seq;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  vrf_write_buffer u_buffer (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .in_valid   (wb_valid),
    .in_ready   (wb_ready),
    .in_addr    (wb_addr),
    .in_mask    (wb_mask),
    .in_data    (wb_data),
    .in_seq     (accept_seq),
    .accepted   (accepted),
    .stall      (stall),
    .pop        (take),
    .head_valid (head_valid),
    .head_addr  (head_addr),
    .head_mask  (head_mask),
    .head_data  (head_data),
    .head_seq   (head_seq),
    .skid_valid (skid_valid),
    .skid_addr  (skid_addr),
    .skid_seq   (skid_seq)
  );

  // ==========================================================================
  // Lookup and hazard check
  // ==========================================================================

  // Stage moves, from registered state only
  assign leave  = stage_ready_q & commit_space;
  assign take   = head_valid & (~stage_valid_q | leave);
  assign decide = take | stage_wait_q;

  // The check runs on the write that holds the stage in the next cycle: the
  // waiting one, else the buffer head. Both are checked in parallel so that
  // the select comes last. A clear result stays clear, since every later
  // write is younger.
  assign head_partial  = ~&head_mask;
  assign stage_partial = ~&stage_mask_q;

  vrf_write_hazard u_head_hazard (
    .candidate_addr    (head_addr),
    .candidate_seq     (head_seq),
    .candidate_partial (head_partial),
    .own_valid         ({slot_valid, stage_valid_q}),
    .own_addr          ({slot_addr, stage_addr_q}),
    .other_valid       (other_valid),
    .other_addr        (other_addr),
    .other_seq         (other_seq),
    .go                (head_go)
  );

  vrf_write_hazard u_stage_hazard (
    .candidate_addr    (stage_addr_q),
    .candidate_seq     (stage_seq_q),
    .candidate_partial (stage_partial),
    .own_valid         ({slot_valid, 1'b0}),
    .own_addr          ({slot_addr, 8'd0}),
    .other_valid       (other_valid),
    .other_addr        (other_addr),
    .other_seq         (other_seq),
    .go                (stage_go)
  );

  assign go      = stage_wait_q ? stage_go : head_go;
  assign partial = stage_wait_q ? stage_partial : head_partial;

  // Old tag, read in the cycle after the check from the stage's own address
  // because the tags come from all four bank stripes. Code 3 is never
  // written, so bit 1 alone marks a full register.
  assign stage_full = tags[{stage_addr_q[1:0], stage_addr_q[7:2], 1'b1}];

  // ==========================================================================
  // Old value read and merge
  // ==========================================================================

  // Grants come for a request only, from its own bank.
  assign old_granted = |old_grant;

  // Phases after the grant edge G: the capture registers hold the old value
  // in phase 3, before G+3. A compressed one then takes two expander stages.
  assign merge         = ((old_phase_q == 3'd3) & old_main_q) | (old_phase_q == 3'd5);
  assign load_products = (old_phase_q == 3'd3) & ~old_main_q;
  assign load_lanes    = (old_phase_q == 3'd4);

  // Stage control
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q  <= 1'b0;
      stage_wait_q   <= 1'b0;
      stage_lookup_q <= 1'b0;
      stage_ready_q  <= 1'b0;
    end else if (decide) begin
      stage_valid_q  <= 1'b1;
      stage_wait_q   <= ~go;
      stage_lookup_q <= go & partial;
      stage_ready_q  <= go & ~partial;
    end else begin
      stage_valid_q  <= stage_valid_q & ~leave;
      stage_lookup_q <= 1'b0;
      stage_ready_q  <= (stage_ready_q & ~leave) | merge;
    end
  end

  // Old value request
  always_ff @(posedge clk) begin
    if (reset) begin
      old_valid_q <= 1'b0;
      old_main_q  <= 1'b0;
    end else if (stage_lookup_q) begin
      old_valid_q <= 1'b1;
      old_main_q  <= stage_full;
    end else begin
      old_valid_q <= old_valid_q & ~old_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      old_phase_q <= 3'd0;
    end else if (old_granted) begin
      old_phase_q <= 3'd1;
    end else if (merge) begin
      old_phase_q <= 3'd0;
    end else if (old_phase_q != 3'd0) begin
      old_phase_q <= old_phase_q + 3'd1;
    end
  end

  vrf_write_urgency u_old_urgency (
    .clk     (clk),
    .reset   (reset),
    .request (old_valid_q),
    .granted (old_granted),
    .urgent  (old_urgent)
  );

  // Old value of the stage's bank
  assign main_old = main_capture[256*stage_addr_q[1:0] +: 256];
  assign side_old = side_capture[64*stage_addr_q[1:0] +: 64];

  vrf_expander u_expander (
    .clk           (clk),
    .test_mode     (test_mode),
    .load_products (load_products),
    .load_lanes    (load_lanes),
    .base          (side_old[31:0]),
    .stride        (side_old[63:32]),
    .lanes         (expanded)
  );

  assign old_lanes = old_main_q ? main_old : expanded;

  // Stage write fields
  vrf_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_addr_q <= head_addr;
    stage_mask_q <= head_mask;
    stage_seq_q  <= head_seq;
  end

  // Stage lanes, each loaded from the buffer or, where the mask is clear,
  // from the old value
  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign lane_load[k] = take | (merge & ~stage_mask_q[k]);

    vrf_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (lane_load[k]),
      .test_mode (test_mode),
      .gated_clk (lane_clk[k])
    );

    logic [31:0] lane_q;

    always_ff @(posedge lane_clk[k]) begin
      if (take) begin
        lane_q <= head_data[32*k +: 32];
      end else begin
        lane_q <= old_lanes[32*k +: 32];
      end
    end

    assign stage_data[32*k +: 32] = lane_q;
  end

  // ==========================================================================
  // Encoding and commit
  // ==========================================================================

  vrf_affine_encoder u_encoder (
    .value           (stage_data),
    .compress_enable (compress_enable),
    .affine_enable   (affine_enable),
    .tag             (encoded_tag),
    .stride          (encoded_stride)
  );

  vrf_write_commit u_commit (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (test_mode),
    .load           (leave),
    .load_data      (stage_data),
    .load_stride    (encoded_stride),
    .load_tag       (encoded_tag),
    .load_addr      (stage_addr_q),
    .load_seq       (stage_seq_q),
    .space          (commit_space),
    .slot_valid     (slot_valid),
    .slot_addr      (slot_addr),
    .slot_seq       (slot_seq),
    .com_valid      (com_valid),
    .com_full       (com_full),
    .com_addr       (com_addr),
    .com_seq        (com_seq),
    .com_urgent     (com_urgent),
    .com_tag        (com_tag),
    .com_data       (com_data),
    .com_grant      (com_grant),
    .done           (wb_done),
    .commit_full    (commit_full),
    .commit_uniform (commit_uniform),
    .commit_affine  (commit_affine)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign old_valid = old_valid_q;
  assign old_main  = old_main_q;
  assign old_addr  = stage_addr_q;
  assign old_seq   = stage_seq_q;

  // Writes in flight, for the other port's hazard check
  assign entry_valid = {slot_valid, stage_valid_q, skid_valid, head_valid};
  assign entry_addr  = {slot_addr, stage_addr_q, skid_addr, head_addr};
  assign entry_seq   = {slot_seq, stage_seq_q, skid_seq, head_seq};

endmodule
