// ============================================================================
// vrf_merge_address_check.sv
// Stage address held ahead of each old-value merge
// ============================================================================

// Built by tb/bench.mk alone and kept out of design.json, since the sign-off
// bench must not reach inside the design. The constraints give the stage
// address two cycles into the merged lanes and the expander's products, and
// this check is what allows it.
module vrf_merge_address_check (
  input logic       clk,
  input logic       reset,
  input logic       test_mode,
  input logic       merge,
  input logic       load_products,
  input logic [7:0] stage_addr
);

  bit         reset_seen;
  bit         armed;
  logic [7:0] address_last;

  // Each negative edge sees the values that the next rising edge captures.
  always @(negedge clk) begin
    if (armed && !test_mode && (merge || load_products) && stage_addr !== address_last) begin
      amethyst_vrf_tb.fail($sformatf("%m: stage address changed from %0d to %0d at edge %0d, one edge before a merge or product load",
                                     address_last, stage_addr, amethyst_vrf_tb.model.core_edge_index - 1));
    end
    armed        = reset_seen;
    reset_seen   = reset_seen || reset;
    address_last = stage_addr;
  end

endmodule

bind vrf_write_port vrf_merge_address_check u_merge_address_check (
  .clk           (clk),
  .reset         (reset),
  .test_mode     (test_mode),
  .merge         (merge),
  .load_products (load_products),
  .stage_addr    (stage_addr_q)
);
