// ============================================================================
// vrf_write_path.sv
// Both writeback ports and their age stamps
// ============================================================================

module vrf_write_path (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,
  input  logic          wb0_valid,
  output logic          wb0_ready,
  input  logic [7:0]    wb0_addr,
  input  logic [7:0]    wb0_mask,
  input  logic [255:0]  wb0_data,
  output logic          wb0_done,
  input  logic          wb1_valid,
  output logic          wb1_ready,
  input  logic [7:0]    wb1_addr,
  input  logic [7:0]    wb1_mask,
  input  logic [255:0]  wb1_data,
  output logic          wb1_done,
  input  logic          compress_enable,
  input  logic          affine_enable,
  output logic          wp0_old_valid,
  output logic          wp0_old_main,
  output logic [7:0]    wp0_old_addr,
  output logic [5:0]    wp0_old_seq,
  output logic          wp0_old_urgent,
  output logic          wp0_com_valid,
  output logic          wp0_com_full,
  output logic [7:0]    wp0_com_addr,
  output logic [5:0]    wp0_com_seq,
  output logic          wp0_com_urgent,
  output logic [1:0]    wp0_com_tag,
  output logic [255:0]  wp0_com_data,
  output logic          wp1_old_valid,
  output logic          wp1_old_main,
  output logic [7:0]    wp1_old_addr,
  output logic [5:0]    wp1_old_seq,
  output logic          wp1_old_urgent,
  output logic          wp1_com_valid,
  output logic          wp1_com_full,
  output logic [7:0]    wp1_com_addr,
  output logic [5:0]    wp1_com_seq,
  output logic          wp1_com_urgent,
  output logic [1:0]    wp1_com_tag,
  output logic [255:0]  wp1_com_data,
  input  logic [3:0]    old_grant0,
  input  logic [3:0]    old_grant1,
  input  logic [3:0]    com_grant0,
  input  logic [3:0]    com_grant1,
  input  logic [511:0]  tags,
  input  logic [1023:0] main_capture,
  input  logic [255:0]  side_capture,
  output logic [1:0]    commit_full,
  output logic [1:0]    commit_uniform,
  output logic [1:0]    commit_affine,
  output logic [1:0]    stall
);

  logic [5:0]  seq_q;
  logic [5:0]  port1_seq;
  logic        accepted0;
  logic        accepted1;
  logic [4:0]  entry_valid0;
  logic [39:0] entry_addr0;
  logic [29:0] entry_seq0;
  logic [4:0]  entry_valid1;
  logic [39:0] entry_addr1;
  logic [29:0] entry_seq1;

  // Age stamps in acceptance order, port 0 first within an edge
  assign port1_seq = seq_q + {5'd0, accepted0};

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_q <= 6'd0;
    end else begin
      seq_q <= port1_seq + {5'd0, accepted1};
    end
  end

  // Port 0
  vrf_write_port u_port0 (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .wb_valid        (wb0_valid),
    .wb_ready        (wb0_ready),
    .wb_addr         (wb0_addr),
    .wb_mask         (wb0_mask),
    .wb_data         (wb0_data),
    .wb_done         (wb0_done),
    .accept_seq      (seq_q),
    .accepted        (accepted0),
    .compress_enable (compress_enable),
    .affine_enable   (affine_enable),
    .tags            (tags),
    .main_capture    (main_capture),
    .side_capture    (side_capture),
    .old_valid       (wp0_old_valid),
    .old_main        (wp0_old_main),
    .old_addr        (wp0_old_addr),
    .old_seq         (wp0_old_seq),
    .old_urgent      (wp0_old_urgent),
    .old_grant       (old_grant0),
    .com_valid       (wp0_com_valid),
    .com_full        (wp0_com_full),
    .com_addr        (wp0_com_addr),
    .com_seq         (wp0_com_seq),
    .com_urgent      (wp0_com_urgent),
    .com_tag         (wp0_com_tag),
    .com_data        (wp0_com_data),
    .com_grant       (com_grant0),
    .entry_valid     (entry_valid0),
    .entry_addr      (entry_addr0),
    .entry_seq       (entry_seq0),
    .other_valid     (entry_valid1),
    .other_addr      (entry_addr1),
    .other_seq       (entry_seq1),
    .commit_full     (commit_full[0]),
    .commit_uniform  (commit_uniform[0]),
    .commit_affine   (commit_affine[0]),
    .stall           (stall[0])
  );

  // Port 1
  vrf_write_port u_port1 (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .wb_valid        (wb1_valid),
    .wb_ready        (wb1_ready),
    .wb_addr         (wb1_addr),
    .wb_mask         (wb1_mask),
    .wb_data         (wb1_data),
    .wb_done         (wb1_done),
    .accept_seq      (port1_seq),
    .accepted        (accepted1),
    .compress_enable (compress_enable),
    .affine_enable   (affine_enable),
    .tags            (tags),
    .main_capture    (main_capture),
    .side_capture    (side_capture),
    .old_valid       (wp1_old_valid),
    .old_main        (wp1_old_main),
    .old_addr        (wp1_old_addr),
    .old_seq         (wp1_old_seq),
    .old_urgent      (wp1_old_urgent),
    .old_grant       (old_grant1),
    .com_valid       (wp1_com_valid),
    .com_full        (wp1_com_full),
    .com_addr        (wp1_com_addr),
    .com_seq         (wp1_com_seq),
    .com_urgent      (wp1_com_urgent),
    .com_tag         (wp1_com_tag),
    .com_data        (wp1_com_data),
    .com_grant       (com_grant1),
    .entry_valid     (entry_valid1),
    .entry_addr      (entry_addr1),
    .entry_seq       (entry_seq1),
    .other_valid     (entry_valid0),
    .other_addr      (entry_addr0),
    .other_seq       (entry_seq0),
    .commit_full     (commit_full[1]),
    .commit_uniform  (commit_uniform[1]),
    .commit_affine   (commit_affine[1]),
    .stall           (stall[1])
  );

endmodule
