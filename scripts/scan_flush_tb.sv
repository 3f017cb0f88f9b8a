// ============================================================================
// scan_flush_tb.sv
// Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real HALF_NS = 5.0;
  localparam int  MARKER  = 16;

  // Shift mode
  logic         clk          = 1'b0;
  logic         clk_ring     = 1'b0;
  logic         rst_n        = 1'b1;
  logic         rst_ring_n   = 1'b1;
  logic         scan_en      = 1'b1;
  logic         test_mode    = 1'b1;
  logic [7:0]   scan_in      = 8'd0;
  wire  [7:0]   scan_out;

  // Functional inputs held low
  logic         wb0_valid    = 1'b0;
  logic [7:0]   wb0_addr     = 8'd0;
  logic [7:0]   wb0_mask     = 8'd0;
  logic [255:0] wb0_data     = 256'd0;
  logic         wb1_valid    = 1'b0;
  logic [7:0]   wb1_addr     = 8'd0;
  logic [7:0]   wb1_mask     = 8'd0;
  logic [255:0] wb1_data     = 256'd0;
  logic         rd0_valid    = 1'b0;
  logic [7:0]   rd0_addr     = 8'd0;
  logic         rd1_valid    = 1'b0;
  logic [7:0]   rd1_addr     = 8'd0;
  logic         rd2_valid    = 1'b0;
  logic [7:0]   rd2_addr     = 8'd0;
  logic         rd3_valid    = 1'b0;
  logic [7:0]   rd3_addr     = 8'd0;
  logic         ring_in      = 1'b0;
  logic         ring_shift   = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update  = 1'b0;

  // Functional outputs, unread
  wire          wb0_ready;
  wire          wb0_done;
  wire          wb1_ready;
  wire          wb1_done;
  wire          op0_valid;
  wire  [255:0] op0_data;
  wire          op0_uniform;
  wire          op0_conflict;
  wire          op1_valid;
  wire  [255:0] op1_data;
  wire          op1_uniform;
  wire          op1_conflict;
  wire          op2_valid;
  wire  [255:0] op2_data;
  wire          op2_uniform;
  wire          op2_conflict;
  wire          op3_valid;
  wire  [255:0] op3_data;
  wire          op3_uniform;
  wire          op3_conflict;
  wire          ring_out;

  amethyst_vrf u_vrf (.*);

  // Both clocks in phase at the shift period
  always #(HALF_NS) clk      = ~clk;
  always #(HALF_NS) clk_ring = ~clk_ring;

  // ==========================================================================
  // Stream
  // ==========================================================================

  // 0011 repeated, with a run of ones from the marker cycle on. Each falling
  // edge records scan_out as the last rising edge left it, then drives the
  // next input bit, so a chain of N flops returns bit t at cycle t + N.
  int    cycles;
  int    marker;
  int    stream;
  string trace;
  logic  value;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("marker=%d", marker)
        || !$value$plusargs("trace=%s", trace)) begin
      $display("SCAN_FLUSH ERROR plusargs cycles, marker and trace are required");
      $finish;
    end
    stream = $fopen(trace, "w");
    if (stream == 0) begin
      $display("SCAN_FLUSH ERROR cannot write %0s", trace);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      value = (cycle >= marker && cycle < marker + MARKER) ? 1'b1 : cycle[1];
      $fwrite(stream, "%0d %b %b\n", cycle, value, scan_out);
      scan_in = {8{value}};
    end

    $fclose(stream);
    $display("SCAN_FLUSH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
