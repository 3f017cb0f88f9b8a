// ============================================================================
// vrf_write_commit.sv
// Two-slot commit queue of one write port
// ============================================================================

module vrf_write_commit (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         load,
  input  logic [255:0] load_data,
  input  logic [31:0]  load_stride,
  input  logic [1:0]   load_tag,
  input  logic [7:0]   load_addr,
  input  logic [5:0]   load_seq,
  output logic         space,
  output logic [1:0]   slot_valid,
  output logic [15:0]  slot_addr,
  output logic [11:0]  slot_seq,
  output logic         com_valid,
  output logic         com_full,
  output logic [7:0]   com_addr,
  output logic [5:0]   com_seq,
  output logic         com_urgent,
  output logic [1:0]   com_tag,
  output logic [255:0] com_data,
  input  logic [3:0]   com_grant,
  output logic         done,
  output logic         commit_full,
  output logic         commit_uniform,
  output logic         commit_affine
);

  import vrf_pkg::TAG_UNIFORM;
  import vrf_pkg::TAG_AFFINE;
  import vrf_pkg::TAG_FULL;

  logic         head_valid_q;
  logic         tail_valid_q;
  logic         done_q;
  logic         full_q;
  logic         uniform_q;
  logic         affine_q;
  logic         load_full;
  logic [255:0] load_word;
  logic         granted;
  logic         head_enable;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  logic [255:0] head_data_q;
  logic [1:0]   head_tag_q;
  logic         head_full_q;
  logic [7:0]   head_addr_q;
  logic [5:0]   head_seq_q;
  logic [255:0] tail_data_q;
  logic [1:0]   tail_tag_q;
  logic         tail_full_q;
  logic [7:0]   tail_addr_q;
  logic [5:0]   tail_seq_q;

  // Slot word
  // Lanes 2 to 7 are left as they are in a compressed commit, since the
  // side write port takes bits 63 to 0 only.
  assign load_full = (load_tag == TAG_FULL);
  assign load_word = {load_data[255:64], load_full ? load_data[63:32] : load_stride, load_data[31:0]};

  // Grants come for a request only, from its own bank.
  assign granted = |com_grant;

  // ==========================================================================
  // Slots
  // ==========================================================================

  // The head always holds the oldest commit, so the request leaves from its
  // flops with no selection. The tail takes every load behind a valid head,
  // from registered state only. When the head is granted at that edge, the
  // head takes the same write and the tail's copy stays invalid.
  assign tail_load = load & head_valid_q;

  // The head's clock runs whenever a commit is there to load, from
  // registered state and the load only. The late grant selects, at the
  // flops' data, between the next commit and the head's own value, so it
  // has the whole cycle and not the cycle less the gated clock's lead.
  assign head_enable = load | tail_valid_q;
  assign head_load   = ~head_valid_q | granted;

  vrf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_enable),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      if (tail_valid_q) begin
        head_data_q <= tail_data_q;
        head_tag_q  <= tail_tag_q;
        head_full_q <= tail_full_q;
        head_addr_q <= tail_addr_q;
        head_seq_q  <= tail_seq_q;
      end else begin
        head_data_q <= load_word;
        head_tag_q  <= load_tag;
        head_full_q <= load_full;
        head_addr_q <= load_addr;
        head_seq_q  <= load_seq;
      end
    end
  end

  vrf_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .test_mode (test_mode),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data_q <= load_word;
    tail_tag_q  <= load_tag;
    tail_full_q <= load_full;
    tail_addr_q <= load_addr;
    tail_seq_q  <= load_seq;
  end

  assign space      = ~(head_valid_q & tail_valid_q);
  assign slot_valid = {tail_valid_q, head_valid_q};
  assign slot_addr  = {tail_addr_q, head_addr_q};
  assign slot_seq   = {tail_seq_q, head_seq_q};

  // ==========================================================================
  // Request and commit events
  // ==========================================================================

  assign com_valid = head_valid_q;
  assign com_tag   = head_tag_q;
  assign com_full  = head_full_q;
  assign com_addr  = head_addr_q;
  assign com_seq   = head_seq_q;
  assign com_data  = head_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      done_q       <= 1'b0;
      full_q       <= 1'b0;
      uniform_q    <= 1'b0;
      affine_q     <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~granted) | tail_valid_q | load;
      tail_valid_q <= head_valid_q & ~granted & (tail_valid_q | load);
      done_q       <= granted;
      full_q       <= granted & head_full_q;
      uniform_q    <= granted & (head_tag_q == TAG_UNIFORM);
      affine_q     <= granted & (head_tag_q == TAG_AFFINE);
    end
  end

  vrf_write_urgency u_urgency (
    .clk     (clk),
    .reset   (reset),
    .request (com_valid),
    .granted (granted),
    .urgent  (com_urgent)
  );

  assign done           = done_q;
  assign commit_full    = full_q;
  assign commit_uniform = uniform_q;
  assign commit_affine  = affine_q;

endmodule
