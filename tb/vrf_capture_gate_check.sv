// ============================================================================
// vrf_capture_gate_check.sv
// Capture clock gating of each bank, checked
// ============================================================================

// Built by tb/bench.mk alone and kept out of design.json, since the sign-off
// bench must not reach inside the design.
module vrf_capture_gate_check #(
  parameter int BANK = 0
) (
  input logic clk,
  input logic reset,
  input logic test_mode,
  input logic main_read,
  input logic side_read,
  input logic main_capture_clk,
  input logic side_capture_clk
);

  bit reset_seen;
  bit armed;
  bit main_read_next;
  bit main_read_last;
  bit side_read_next;
  bit side_read_last;

  // The capture enables start undefined, so judge only the edges after the
  // first edge in core reset.
  always @(negedge clk) begin
    armed = reset_seen;
    if (reset) begin
      reset_seen = 1'b1;
    end
    main_read_last = main_read_next;
    side_read_last = side_read_next;
    main_read_next = main_read;
    side_read_next = side_read;
  end

  // Capture at E3 only, after a macro read at E2
  always @(posedge main_capture_clk) begin
    if (armed && !test_mode && !main_read_last) begin
      fail_pulse("main");
    end
  end

  always @(posedge side_capture_clk) begin
    if (armed && !test_mode && !side_read_last) begin
      fail_pulse("side");
    end
  end

  function automatic void fail_pulse(string macro);
    longint edge_index = amethyst_vrf_tb.model.core_edge_index - 1;

    amethyst_vrf_tb.fail($sformatf("bank %0d %0s capture clock pulsed at edge %0d in functional mode, with no %0s macro read at edge %0d",
                                   BANK, macro, edge_index, macro, edge_index - 1));
  endfunction

endmodule

bind vrf_bank vrf_capture_gate_check #(
  .BANK (BANK)
) u_capture_gate_check (
  .clk              (clk),
  .reset            (reset),
  .test_mode        (test_mode),
  .main_read        (main_enable_q & ~main_write_q),
  .side_read        (side_read_enable_q),
  .main_capture_clk (main_capture_clk),
  .side_capture_clk (side_capture_clk)
);
