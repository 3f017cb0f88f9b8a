// ============================================================================
// amethyst_vrf.sv
// Affine-compressed vector register file slice
// ============================================================================

module amethyst_vrf #(
  parameter int EXPANDERS = vrf_pkg::EXPANDERS
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Writeback port 0
  input  logic         wb0_valid,
  output logic         wb0_ready,
  input  logic [7:0]   wb0_addr,
  input  logic [7:0]   wb0_mask,
  input  logic [255:0] wb0_data,
  output logic         wb0_done,

  // Writeback port 1
  input  logic         wb1_valid,
  output logic         wb1_ready,
  input  logic [7:0]   wb1_addr,
  input  logic [7:0]   wb1_mask,
  input  logic [255:0] wb1_data,
  output logic         wb1_done,

  // Read requests
  input  logic         rd0_valid,
  input  logic [7:0]   rd0_addr,
  input  logic         rd1_valid,
  input  logic [7:0]   rd1_addr,
  input  logic         rd2_valid,
  input  logic [7:0]   rd2_addr,
  input  logic         rd3_valid,
  input  logic [7:0]   rd3_addr,

  // Operands
  output logic         op0_valid,
  output logic [255:0] op0_data,
  output logic         op0_uniform,
  output logic         op0_conflict,
  output logic         op1_valid,
  output logic [255:0] op1_data,
  output logic         op1_uniform,
  output logic         op1_conflict,
  output logic         op2_valid,
  output logic [255:0] op2_data,
  output logic         op2_uniform,
  output logic         op2_conflict,
  output logic         op3_valid,
  output logic [255:0] op3_data,
  output logic         op3_uniform,
  output logic         op3_conflict,

  // Ring
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,

  // Scan
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic          reset;

  logic [15:0]   read_hit;
  logic [15:0]   read_candidate;
  logic [23:0]   winner_row;

  logic          compress_enable;
  logic          affine_enable;
  logic [1:0]    old_valid;
  logic [1:0]    old_main;
  logic [15:0]   old_addr;
  logic [11:0]   old_seq;
  logic [1:0]    old_urgent;
  logic [1:0]    com_valid;
  logic [1:0]    com_full;
  logic [15:0]   com_addr;
  logic [11:0]   com_seq;
  logic [1:0]    com_urgent;
  logic [3:0]    com_tag;
  logic [511:0]  com_data;
  logic [15:0]   order;
  logic [3:0]    old_grant0;
  logic [3:0]    old_grant1;
  logic [3:0]    com_grant0;
  logic [3:0]    com_grant1;
  logic [511:0]  tags;
  logic [1023:0] main_capture;
  logic [255:0]  side_capture;
  logic [1:0]    commit_full;
  logic [1:0]    commit_uniform;
  logic [1:0]    commit_affine;
  logic [1:0]    stall;
  logic          write_hold;
  logic [1:0]    port_ready;

  logic [3:0]    capture_uniform;
  logic [3:0]    expand_request;
  logic [3:0]    expand_refused;
  logic [1023:0] expanded;
  logic [1023:0] full_result;
  logic [15:0]   served;
  logic [15:0]   conflict;
  logic [3:0]    uniform;
  logic [3:0]    compressed;

  logic [3:0]    op_valid;
  logic [1023:0] op_data;
  logic [3:0]    op_uniform;
  logic [3:0]    op_conflict;
  logic [3:0]    served_full;
  logic [3:0]    served_compressed;

  // Core reset
  vrf_reset_reg u_reset_reg (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Read requests, copied to every bank stripe
  vrf_read_front u_read_front (
    .clk            (clk),
    .reset          (reset),
    .rd_valid       ({rd3_valid, rd2_valid, rd1_valid, rd0_valid}),
    .rd_addr        ({rd3_addr, rd2_addr, rd1_addr, rd0_addr}),
    .read_hit       (read_hit),
    .read_candidate (read_candidate),
    .winner_row     (winner_row)
  );

  // Write ports, held after a core reset until the enables are reloaded
  assign wb0_ready = port_ready[0] & ~write_hold;
  assign wb1_ready = port_ready[1] & ~write_hold;

  vrf_write_path u_write_path (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .wb0_valid       (wb0_valid & ~write_hold),
    .wb0_ready       (port_ready[0]),
    .wb0_addr        (wb0_addr),
    .wb0_mask        (wb0_mask),
    .wb0_data        (wb0_data),
    .wb0_done        (wb0_done),
    .wb1_valid       (wb1_valid & ~write_hold),
    .wb1_ready       (port_ready[1]),
    .wb1_addr        (wb1_addr),
    .wb1_mask        (wb1_mask),
    .wb1_data        (wb1_data),
    .wb1_done        (wb1_done),
    .compress_enable (compress_enable),
    .affine_enable   (affine_enable),
    .wp0_old_valid   (old_valid[0]),
    .wp0_old_main    (old_main[0]),
    .wp0_old_addr    (old_addr[7:0]),
    .wp0_old_seq     (old_seq[5:0]),
    .wp0_old_urgent  (old_urgent[0]),
    .wp0_com_valid   (com_valid[0]),
    .wp0_com_full    (com_full[0]),
    .wp0_com_addr    (com_addr[7:0]),
    .wp0_com_seq     (com_seq[5:0]),
    .wp0_com_urgent  (com_urgent[0]),
    .wp0_com_tag     (com_tag[1:0]),
    .wp0_com_data    (com_data[255:0]),
    .wp1_old_valid   (old_valid[1]),
    .wp1_old_main    (old_main[1]),
    .wp1_old_addr    (old_addr[15:8]),
    .wp1_old_seq     (old_seq[11:6]),
    .wp1_old_urgent  (old_urgent[1]),
    .wp1_com_valid   (com_valid[1]),
    .wp1_com_full    (com_full[1]),
    .wp1_com_addr    (com_addr[15:8]),
    .wp1_com_seq     (com_seq[11:6]),
    .wp1_com_urgent  (com_urgent[1]),
    .wp1_com_tag     (com_tag[3:2]),
    .wp1_com_data    (com_data[511:256]),
    .old_grant0      (old_grant0),
    .old_grant1      (old_grant1),
    .com_grant0      (com_grant0),
    .com_grant1      (com_grant1),
    .tags            (tags),
    .main_capture    (main_capture),
    .side_capture    (side_capture),
    .commit_full     (commit_full),
    .commit_uniform  (commit_uniform),
    .commit_affine   (commit_affine),
    .stall           (stall)
  );

  // Age order of the write requests
  vrf_request_order u_request_order (
    .com_seq (com_seq),
    .old_seq (old_seq),
    .order   (order)
  );

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vrf_bank #(
      .BANK (bank)
    ) u_bank (
      .clk             (clk),
      .reset           (reset),
      .test_mode       (test_mode),
      .read_hit        (read_hit[4*bank +: 4]),
      .read_candidate  (read_candidate[4*bank +: 4]),
      .winner_row      (winner_row[6*bank +: 6]),
      .old_valid       (old_valid),
      .old_main        (old_main),
      .old_addr        (old_addr),
      .old_urgent      (old_urgent),
      .com_valid       (com_valid),
      .com_full        (com_full),
      .com_addr        (com_addr),
      .com_urgent      (com_urgent),
      .com_tag         (com_tag),
      .com_data        (com_data),
      .order           (order),
      .old_grant       ({old_grant1[bank], old_grant0[bank]}),
      .com_grant       ({com_grant1[bank], com_grant0[bank]}),
      .tags            (tags[128*bank +: 128]),
      .main_capture    (main_capture[256*bank +: 256]),
      .side_capture    (side_capture[64*bank +: 64]),
      .capture_uniform (capture_uniform[bank]),
      .expand_request  (expand_request[bank]),
      .expand_refused  (expand_refused[bank]),
      .full_result     (full_result[256*bank +: 256]),
      .served          (served[4*bank +: 4]),
      .conflict        (conflict[4*bank +: 4]),
      .uniform         (uniform[bank]),
      .compressed      (compressed[bank])
    );
  end

  // Expansion units
  vrf_expander_pool #(
    .EXPANDERS (EXPANDERS)
  ) u_expander_pool (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .request         (expand_request),
    .refused         (expand_refused),
    .side_capture    (side_capture),
    .capture_uniform (capture_uniform),
    .expanded        (expanded)
  );

  // Operand crossbar
  vrf_crossbar u_crossbar (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .full_result       (full_result),
    .expanded          (expanded),
    .served            (served),
    .conflict          (conflict),
    .uniform           (uniform),
    .compressed        (compressed),
    .op_valid          (op_valid),
    .op_data           (op_data),
    .op_uniform        (op_uniform),
    .op_conflict       (op_conflict),
    .served_full       (served_full),
    .served_compressed (served_compressed)
  );

  assign {op3_valid, op2_valid, op1_valid, op0_valid}             = op_valid;
  assign {op3_data, op2_data, op1_data, op0_data}                 = op_data;
  assign {op3_uniform, op2_uniform, op1_uniform, op0_uniform}     = op_uniform;
  assign {op3_conflict, op2_conflict, op1_conflict, op0_conflict} = op_conflict;

  // Ring segment, enables and counters
  vrf_ring u_ring (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_capture      (ring_capture),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .compress_enable   (compress_enable),
    .affine_enable     (affine_enable),
    .write_hold        (write_hold),
    .write_valid       ({wb1_valid, wb0_valid}),
    .served_full       (served_full),
    .served_compressed (served_compressed),
    .read_conflict     (op_conflict),
    .commit_full       (commit_full),
    .commit_uniform    (commit_uniform),
    .commit_affine     (commit_affine),
    .stall             (stall)
  );

  // Scan chains are stitched after synthesis, which rewires these ends.
  assign scan_out = 8'd0;

endmodule
