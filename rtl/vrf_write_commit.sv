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

  logic [1:0]   valid_q;
  logic         write_slot_q;
  logic         read_slot_q;
  logic         done_q;
  logic         full_q;
  logic         uniform_q;
  logic         affine_q;
  logic [1:0]   slot_load;
  logic [1:0]   slot_clk;
  logic [1:0]   slot_granted;
  logic         granted;
  logic [511:0] slot_data;
  logic [63:0]  slot_stride;
  logic [3:0]   slot_tag;
  logic [255:0] head_data;
  logic [31:0]  head_stride;

  // Slots
  // The two slots let a refused commit stay while the next write arrives,
  // so that slot loads follow registered state and the late grant only
  // moves the read pointer and the valid flags.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_load[s]    = load & (write_slot_q == 1'(s));
    assign slot_granted[s] = granted & (read_slot_q == 1'(s));

    vrf_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[s]),
      .test_mode (test_mode),
      .gated_clk (slot_clk[s])
    );

    logic [255:0] data_q;
    logic [31:0]  stride_q;
    logic [1:0]   tag_q;
    logic [7:0]   addr_q;
    logic [5:0]   seq_q;

    always_ff @(posedge slot_clk[s]) begin
      data_q   <= load_data;
      stride_q <= load_stride;
      tag_q    <= load_tag;
      addr_q   <= load_addr;
      seq_q    <= load_seq;
    end

    assign slot_data[256*s +: 256] = data_q;
    assign slot_stride[32*s +: 32] = stride_q;
    assign slot_tag[2*s +: 2]      = tag_q;
    assign slot_addr[8*s +: 8]     = addr_q;
    assign slot_seq[6*s +: 6]      = seq_q;
  end

  assign space      = ~(valid_q[0] & valid_q[1]);
  assign slot_valid = valid_q;

  // Request of the older slot
  assign com_valid   = valid_q[0] | valid_q[1];
  assign com_tag     = slot_tag[2*read_slot_q +: 2];
  assign com_full    = (com_tag == TAG_FULL);
  assign com_addr    = slot_addr[8*read_slot_q +: 8];
  assign com_seq     = slot_seq[6*read_slot_q +: 6];
  assign head_data   = slot_data[256*read_slot_q +: 256];
  assign head_stride = slot_stride[32*read_slot_q +: 32];

  // Lanes 2 to 7 are left as they are in a compressed commit, since the
  // side write port takes bits 63 to 0 only.
  assign com_data = {head_data[255:64], com_full ? head_data[63:32] : head_stride, head_data[31:0]};

  // Grants come for a request only, from its own bank.
  assign granted = |com_grant;

  // Queue state and commit events
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q      <= 2'b00;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
      done_q       <= 1'b0;
      full_q       <= 1'b0;
      uniform_q    <= 1'b0;
      affine_q     <= 1'b0;
    end else begin
      valid_q      <= slot_load | (valid_q & ~slot_granted);
      write_slot_q <= write_slot_q ^ load;
      read_slot_q  <= read_slot_q ^ granted;
      done_q       <= granted;
      full_q       <= granted & com_full;
      uniform_q    <= granted & (com_tag == TAG_UNIFORM);
      affine_q     <= granted & (com_tag == TAG_AFFINE);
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
