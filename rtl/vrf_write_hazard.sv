// ============================================================================
// vrf_write_hazard.sv
// Register and age check of the write entering lookup
// ============================================================================

module vrf_write_hazard (
  input  logic [7:0]  candidate_addr,
  input  logic [5:0]  candidate_seq,
  input  logic        candidate_partial,
  input  logic [2:0]  own_valid,
  input  logic [23:0] own_addr,
  input  logic [4:0]  other_valid,
  input  logic [39:0] other_addr,
  input  logic [29:0] other_seq,
  output logic        go
);

  logic [5:0] distance [0:4];
  logic [4:0] other_older;
  logic [4:0] other_far;
  logic [4:0] other_block;
  logic [2:0] own_match;

  // Other port, every entry
  // A write also waits while an older write of the other port is 24 to 31
  // stamps behind it. That holds every pair in flight within 30 stamps, so
  // the modulo-64 age compare here and in the bank arbiters stays exact.
  for (genvar e = 0; e < 5; e++) begin : g_other
    assign distance[e]    = candidate_seq - other_seq[6*e +: 6];
    assign other_older[e] = ~distance[e][5];
    assign other_far[e]   = (distance[e][5:3] == 3'b011);
    assign other_block[e] = other_valid[e] & (((other_addr[8*e +: 8] == candidate_addr) & other_older[e]) | other_far[e]);
  end

  // Own port, older entries
  // A full-mask write follows its own port's older writes in order, so only
  // a partial write waits for them, to read the value they leave.
  for (genvar e = 0; e < 3; e++) begin : g_own
    assign own_match[e] = own_valid[e] & (own_addr[8*e +: 8] == candidate_addr);
  end

  assign go = ~(|other_block) & ~(candidate_partial & |own_match);

endmodule
