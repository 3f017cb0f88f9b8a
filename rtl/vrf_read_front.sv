// ============================================================================
// vrf_read_front.sv
// Read request registers, one copy per bank stripe
// ============================================================================

module vrf_read_front (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  rd_valid,
  input  logic [31:0] rd_addr,
  output logic [15:0] read_hit,
  output logic [15:0] read_candidate,
  output logic [23:0] winner_row
);

  logic [5:0]  port_row [0:3];
  logic [15:0] same_row;
  logic [15:0] hit;
  logic [15:0] winner;
  logic [15:0] candidate;
  logic [23:0] row;
  logic        taken;

  // Rows of the four ports
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_row[port] = rd_addr[8*port + 2 +: 6];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same_row[4*i + j] = (port_row[i] == port_row[j]);
      end
    end
  end

  // The winner and its candidates are found ahead of the registers, in the
  // input cycle, so that the lookup cycle starts from the winner's row.
  always_comb begin
    candidate = 16'd0;
    row       = 24'd0;
    for (int bank = 0; bank < 4; bank++) begin
      taken = 1'b0;
      for (int port = 0; port < 4; port++) begin
        hit[4*bank + port]    = rd_valid[port] & (rd_addr[8*port +: 2] == 2'(bank));
        winner[4*bank + port] = hit[4*bank + port] & ~taken;
        taken                 = taken | hit[4*bank + port];
        row[6*bank +: 6]      = row[6*bank +: 6] | ({6{winner[4*bank + port]}} & port_row[port]);
      end
      for (int port = 0; port < 4; port++) begin
        for (int first = 0; first < 4; first++) begin
          if (first <= port) begin
            candidate[4*bank + port] = candidate[4*bank + port] | (winner[4*bank + first] & same_row[4*first + port]);
          end
        end
        candidate[4*bank + port] = candidate[4*bank + port] & hit[4*bank + port];
      end
    end
  end

  // Requests sampled during reset are dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      read_hit       <= 16'd0;
      read_candidate <= 16'd0;
    end else begin
      read_hit       <= hit;
      read_candidate <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    winner_row <= row;
  end

endmodule
