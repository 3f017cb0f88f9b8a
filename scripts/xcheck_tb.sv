// ============================================================================
// xcheck_tb.sv
// Known control outputs through reset and traffic
// ============================================================================

`timescale 1ns / 100fs

module xcheck_tb;

  localparam real CORE_HALF_NS  = 0.4685;
  localparam real RING_HALF_NS  = 5.0;
  localparam int  RESET_EDGES   = 64;
  localparam int  IDLE_EDGES    = 300;
  localparam int  TRAFFIC_EDGES = 500;
  localparam int  DRAIN_EDGES   = 40;
  localparam int  FIRST_CHECKED = 3;

  logic         clk          = 1'b0;
  logic         clk_ring     = 1'b0;
  logic         rst_n        = 1'b0;
  logic         rst_ring_n   = 1'b0;
  logic         ring_in      = 1'b0;
  logic         ring_shift   = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update  = 1'b0;
  logic [7:0]   scan_in      = 8'd0;
  logic         scan_en      = 1'b0;
  logic         test_mode    = 1'b0;

  logic [1:0]   wb_valid     = 2'b00;
  logic [7:0]   wb_addr [0:1];
  logic [7:0]   wb_mask [0:1];
  logic [255:0] wb_data [0:1];
  logic [3:0]   rd_valid     = 4'd0;
  logic [7:0]   rd_addr [0:3];

  logic [1:0]   wb_ready;
  logic [1:0]   wb_done;
  logic [3:0]   op_valid;
  logic [3:0]   op_uniform;
  logic [3:0]   op_conflict;
  logic [255:0] op_data [0:3];
  logic         ring_out;
  logic [7:0]   scan_out;

  initial begin
    for (int port = 0; port < 2; port++) begin
      wb_addr[port] = 8'd0;
      wb_mask[port] = 8'd0;
      wb_data[port] = 256'd0;
    end
    for (int port = 0; port < 4; port++) begin
      rd_addr[port] = 8'd0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  amethyst_vrf u_vrf (
    .clk          (clk),
    .rst_n        (rst_n),
    .wb0_valid    (wb_valid[0]),
    .wb0_ready    (wb_ready[0]),
    .wb0_addr     (wb_addr[0]),
    .wb0_mask     (wb_mask[0]),
    .wb0_data     (wb_data[0]),
    .wb0_done     (wb_done[0]),
    .wb1_valid    (wb_valid[1]),
    .wb1_ready    (wb_ready[1]),
    .wb1_addr     (wb_addr[1]),
    .wb1_mask     (wb_mask[1]),
    .wb1_data     (wb_data[1]),
    .wb1_done     (wb_done[1]),
    .rd0_valid    (rd_valid[0]),
    .rd0_addr     (rd_addr[0]),
    .rd1_valid    (rd_valid[1]),
    .rd1_addr     (rd_addr[1]),
    .rd2_valid    (rd_valid[2]),
    .rd2_addr     (rd_addr[2]),
    .rd3_valid    (rd_valid[3]),
    .rd3_addr     (rd_addr[3]),
    .op0_valid    (op_valid[0]),
    .op0_data     (op_data[0]),
    .op0_uniform  (op_uniform[0]),
    .op0_conflict (op_conflict[0]),
    .op1_valid    (op_valid[1]),
    .op1_data     (op_data[1]),
    .op1_uniform  (op_uniform[1]),
    .op1_conflict (op_conflict[1]),
    .op2_valid    (op_valid[2]),
    .op2_data     (op_data[2]),
    .op2_uniform  (op_uniform[2]),
    .op2_conflict (op_conflict[2]),
    .op3_valid    (op_valid[3]),
    .op3_data     (op_data[3]),
    .op3_uniform  (op_uniform[3]),
    .op3_conflict (op_conflict[3]),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  int core_edge = 0;
  int ring_edge = 0;

  always @(posedge clk) core_edge <= core_edge + 1;
  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  // ==========================================================================
  // Output check at every core edge
  // ==========================================================================

  // Values are taken as the edge samples them, before the design updates.
  // Core outputs must be known once two core edges of reset have passed,
  // and ring_out once two ring edges have.
  localparam int OUTPUTS  = 17;
  localparam int RING_OUT = 16;

  string names [0:OUTPUTS-1] = '{"wb0_ready", "wb1_ready", "wb0_done", "wb1_done",
                                 "op0_valid", "op1_valid", "op2_valid", "op3_valid",
                                 "op0_conflict", "op1_conflict", "op2_conflict", "op3_conflict",
                                 "op0_uniform", "op1_uniform", "op2_uniform", "op3_uniform",
                                 "ring_out"};

  logic [OUTPUTS-1:0] outputs;
  int                 unknown [0:OUTPUTS-1];
  int                 high_edges [0:OUTPUTS-1];
  int                 checked_edges = 0;
  string              phase         = "reset";

  assign outputs = {ring_out, op_uniform, op_conflict, op_valid, wb_done, wb_ready};

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index]    = 0;
      high_edges[index] = 0;
    end
  end

  // Traffic must move every output, or a known value proves little.
  always @(posedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (outputs[index] === 1'b1) high_edges[index]++;
    end
  end

  always @(posedge clk) begin
    if (core_edge + 1 >= FIRST_CHECKED) begin
      checked_edges++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (index == RING_OUT && ring_edge < FIRST_CHECKED - 1) continue;
        if ($isunknown(outputs[index])) begin
          if (unknown[index] == 0) begin
            $display("XCHECK UNKNOWN %0s is %b at core edge %0d (%0s, %0.3f ns)",
                     names[index], outputs[index], core_edge + 1, phase, $realtime);
          end
          unknown[index]++;
        end
      end
    end
  end

  // ==========================================================================
  // Write traffic
  // ==========================================================================

  // Sixteen registers a port, written in full first so that later partial
  // writes merge known values. Port 0 takes even registers, port 1 odd.
  int write_index [0:1] = '{0, 0};
  int seed              = 1;

  function automatic logic [255:0] vector(int kind, int index);
    logic [31:0]  base;
    logic [31:0]  stride;
    logic [255:0] value;
    base   = 32'(index * 32'h01000193 + 7);
    stride = (kind == 0) ? 32'd0 : 32'(index + 3);
    for (int lane = 0; lane < 8; lane++) begin
      value[32*lane +: 32] = (kind == 2) ? 32'($random(seed)) : base + lane * stride;
    end
    return value;
  endfunction

  function automatic logic [7:0] mask_of(int index);
    if (index < 16) return 8'hff;
    case (index % 6)
      0:       return 8'h0f;
      1:       return 8'hf0;
      2:       return 8'h55;
      3:       return 8'hff;
      4:       return 8'h00;
      default: return 8'h81;
    endcase
  endfunction

  task automatic load_write(int port);
    int index;
    index          = write_index[port];
    wb_valid[port] = 1'b1;
    wb_addr[port]  = 8'(2 * (index % 16) + port);
    wb_mask[port]  = mask_of(index);
    wb_data[port]  = vector(index % 3, index);
  endtask

  // Inputs change at the falling edge, so every edge samples settled values.
  logic [1:0] accepted = 2'b00;
  always @(posedge clk) accepted <= wb_valid & wb_ready;

  bit traffic_on = 1'b0;

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (accepted[port]) begin
        write_index[port]++;
        wb_valid[port] = 1'b0;
      end
      if (traffic_on && !wb_valid[port]) begin
        load_write(port);
      end
    end
  end

  // ==========================================================================
  // Read traffic
  // ==========================================================================

  // Registers 32 to 63 are never written and read back as uniform.
  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      rd_valid[port] = traffic_on && ((core_edge + port) % 5 != 0);
      rd_addr[port]  = 8'((core_edge * 5 + port * 7) % 64);
    end
  end

  // ==========================================================================
  // Ring traffic
  // ==========================================================================

  task automatic ring_step(bit shift, bit data, bit capture, bit update);
    @(negedge clk_ring);
    ring_shift   = shift;
    ring_in      = data;
    ring_capture = capture;
    ring_update  = update;
  endtask

  // Requests are issued while the shifts go on, enough of them for the
  // bits shifted in to reach ring_out.
  task automatic ring_traffic();
    ring_step(1'b0, 1'b0, 1'b1, 1'b0);
    repeat (3) ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 120; bit_index++) begin
      ring_step(1'b1, bit_index % 3 == 0, 1'b0, 1'b0);
    end
    ring_step(1'b0, 1'b0, 1'b0, 1'b1);
    repeat (3) ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    ring_step(1'b0, 1'b0, 1'b1, 1'b1);
    repeat (3) ring_step(1'b0, 1'b0, 1'b0, 1'b0);
    for (int bit_index = 0; bit_index < 120; bit_index++) begin
      ring_step(1'b1, bit_index % 3 == 0, 1'b0, 1'b0);
    end
    ring_step(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures;

  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    phase = "idle";
    repeat (IDLE_EDGES) @(posedge clk);

    phase = "traffic";
    @(negedge clk);
    traffic_on = 1'b1;
    fork
      ring_traffic();
      begin
        repeat (TRAFFIC_EDGES) @(posedge clk);
        @(negedge clk);
        traffic_on = 1'b0;
      end
    join

    phase = "drain";
    repeat (DRAIN_EDGES) @(posedge clk);

    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("XCHECK FAIL %0s unknown at %0d of %0d edges", names[index], unknown[index], checked_edges);
        failures++;
      end
      if (high_edges[index] == 0) begin
        $display("XCHECK FAIL %0s never high, so the traffic did not reach it", names[index]);
        failures++;
      end
    end
    $display("XCHECK INFO %0d core edges checked, %0d writes accepted, %0d ring edges",
             checked_edges, write_index[0] + write_index[1], ring_edge);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK INFO %-12s high at %5d edges", names[index], high_edges[index]);
    end
    if (failures == 0) begin
      $display("XCHECK PASS %0d control outputs known at every edge from core edge %0d", OUTPUTS, FIRST_CHECKED);
    end
    $finish(0);
  end

endmodule
