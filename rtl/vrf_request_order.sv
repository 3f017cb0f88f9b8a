// ============================================================================
// vrf_request_order.sv
// Age order of the four write requests
// ============================================================================

module vrf_request_order (
  input  logic [11:0] com_seq,
  input  logic [11:0] old_seq,
  output logic [15:0] order
);

  logic [5:0] request_seq [0:3];

  // Requests in tie order
  assign request_seq[0] = com_seq[5:0];
  assign request_seq[1] = old_seq[5:0];
  assign request_seq[2] = com_seq[11:6];
  assign request_seq[3] = old_seq[11:6];

  // Bit 4i+j is set when request i goes ahead of request j. Stamps are
  // compared modulo 64, and a gap of 0 to 31 keeps the lower index ahead,
  // which puts port 0 first on equal stamps. The diagonal is set so that
  // the arbiters can AND over a whole row.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          order[4*i + j] = 1'b1;
        end else if (i < j) begin
          order[4*i + j] = (request_seq[j] - request_seq[i] < 6'd32);
        end else begin
          order[4*i + j] = (request_seq[i] - request_seq[j] >= 6'd32);
        end
      end
    end
  end

endmodule
