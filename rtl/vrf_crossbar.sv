// ============================================================================
// vrf_crossbar.sv
// Transport, 4x4 operand crossbar and output registers
// ============================================================================

module vrf_crossbar (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_mode,
  input  logic [1023:0] full_result,
  input  logic [1023:0] expanded,
  input  logic [15:0]   served,
  input  logic [15:0]   conflict,
  input  logic [3:0]    uniform,
  input  logic [3:0]    compressed,
  output logic [3:0]    op_valid,
  output logic [1023:0] op_data,
  output logic [3:0]    op_uniform,
  output logic [3:0]    op_conflict,
  output logic [3:0]    served_full,
  output logic [3:0]    served_compressed
);

  logic [255:0] transport [0:3];
  logic [3:0]   transport_clk;
  logic [3:0]   valid_next;
  logic [3:0]   conflict_next;
  logic [3:0]   uniform_next;
  logic [3:0]   compressed_next;
  logic [3:0]   valid_e6;
  logic [3:0]   conflict_e6;
  logic [3:0]   uniform_e6;
  logic [3:0]   compressed_e6;
  logic [3:0]   select_e6 [0:3];
  logic [3:0]   served_e6;
  logic [3:0]   output_load;
  logic [3:0]   output_clk;
  logic [255:0] operand [0:3];

  // ==========================================================================
  // E6: transport
  // ==========================================================================

  for (genvar bank = 0; bank < 4; bank++) begin : g_transport
    vrf_clock_gate u_transport_gate (
      .clk       (clk),
      .enable    (|served[4*bank +: 4]),
      .test_mode (test_mode),
      .gated_clk (transport_clk[bank])
    );

    logic [255:0] held;

    always_ff @(posedge transport_clk[bank]) begin
      held <= compressed[bank] ? expanded[256*bank +: 256] : full_result[256*bank +: 256];
    end

    assign transport[bank] = held;
  end

  // Port flags from the bank that took each read
  always_comb begin
    valid_next      = 4'd0;
    conflict_next   = 4'd0;
    uniform_next    = 4'd0;
    compressed_next = 4'd0;
    for (int port = 0; port < 4; port++) begin
      for (int bank = 0; bank < 4; bank++) begin
        valid_next[port]      = valid_next[port] | served[4*bank + port] | conflict[4*bank + port];
        conflict_next[port]   = conflict_next[port] | conflict[4*bank + port];
        uniform_next[port]    = uniform_next[port] | (served[4*bank + port] & uniform[bank]);
        compressed_next[port] = compressed_next[port] | (served[4*bank + port] & compressed[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e6    <= 4'd0;
      conflict_e6 <= 4'd0;
    end else begin
      valid_e6    <= valid_next;
      conflict_e6 <= conflict_next;
    end
  end

  always_ff @(posedge clk) begin
    uniform_e6    <= uniform_next;
    compressed_e6 <= compressed_next;
    for (int port = 0; port < 4; port++) begin
      select_e6[port] <= {served[12 + port], served[8 + port], served[4 + port], served[port]};
    end
  end

  // ==========================================================================
  // E7: crossbar and output registers
  // ==========================================================================

  assign served_e6 = valid_e6 & ~conflict_e6;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      operand[port] = 256'd0;
      for (int bank = 0; bank < 4; bank++) begin
        operand[port] = operand[port] | ({256{select_e6[port][bank]}} & transport[bank]);
      end
    end
  end

  // Operands hold through conflicts and through a reset.
  assign output_load = served_e6 & ~{4{reset}};

  for (genvar port = 0; port < 4; port++) begin : g_output
    vrf_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (output_load[port]),
      .test_mode (test_mode),
      .gated_clk (output_clk[port])
    );

    logic [255:0] held;

    always_ff @(posedge output_clk[port]) begin
      held <= operand[port];
    end

    assign op_data[256*port +: 256] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid          <= 4'd0;
      op_conflict       <= 4'd0;
      op_uniform        <= 4'd0;
      served_full       <= 4'd0;
      served_compressed <= 4'd0;
    end else begin
      op_valid          <= valid_e6;
      op_conflict       <= conflict_e6;
      op_uniform        <= (served_e6 & uniform_e6) | (~served_e6 & op_uniform);
      served_full       <= served_e6 & ~compressed_e6;
      served_compressed <= served_e6 & compressed_e6;
    end
  end

endmodule
