// ============================================================================
// vrf_write_buffer.sv
// Two-entry writeback input buffer
// ============================================================================

module vrf_write_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [7:0]   in_addr,
  input  logic [7:0]   in_mask,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_seq,
  output logic         accepted,
  output logic         stall,
  input  logic         pop,
  output logic         head_valid,
  output logic [7:0]   head_addr,
  output logic [7:0]   head_mask,
  output logic [255:0] head_data,
  output logic [5:0]   head_seq,
  output logic         skid_valid,
  output logic [7:0]   skid_addr,
  output logic [5:0]   skid_seq
);

  logic         ready_q;
  logic         head_valid_q;
  logic         skid_valid_q;
  logic         stall_q;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_next;
  logic         head_clk;
  logic         skid_clk;
  logic [7:0]   head_addr_q;
  logic [7:0]   head_mask_q;
  logic [255:0] head_data_q;
  logic [5:0]   head_seq_q;
  logic [7:0]   skid_addr_q;
  logic [7:0]   skid_mask_q;
  logic [255:0] skid_data_q;
  logic [5:0]   skid_seq_q;

  // Handshake
  assign in_ready = ready_q & ~reset;
  assign accepted = in_valid & in_ready;

  // Entry moves
  assign head_free = pop | ~head_valid_q;
  assign head_load = head_free & (skid_valid_q | accepted);
  assign skid_load = accepted & ~head_free;
  assign skid_next = skid_load | (skid_valid_q & ~pop);

  // Occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
      stall_q      <= 1'b0;
    end else begin
      head_valid_q <= ~head_free | skid_valid_q | accepted;
      skid_valid_q <= skid_next;
      ready_q      <= ~skid_next;
      stall_q      <= in_valid & ~in_ready;
    end
  end

  // Head entry
  vrf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid_q) begin
      head_addr_q <= skid_addr_q;
      head_mask_q <= skid_mask_q;
      head_data_q <= skid_data_q;
      head_seq_q  <= skid_seq_q;
    end else begin
      head_addr_q <= in_addr;
      head_mask_q <= in_mask;
      head_data_q <= in_data;
      head_seq_q  <= in_seq;
    end
  end

  // Skid entry
  vrf_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr_q <= in_addr;
    skid_mask_q <= in_mask;
    skid_data_q <= in_data;
    skid_seq_q  <= in_seq;
  end

  assign stall      = stall_q;
  assign head_valid = head_valid_q;
  assign head_addr  = head_addr_q;
  assign head_mask  = head_mask_q;
  assign head_data  = head_data_q;
  assign head_seq   = head_seq_q;
  assign skid_valid = skid_valid_q;
  assign skid_addr  = skid_addr_q;
  assign skid_seq   = skid_seq_q;

endmodule
