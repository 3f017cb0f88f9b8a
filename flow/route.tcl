# ============================================================================
# route.tcl
# Global and detailed routing on M2 to M7
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $stage_dir/10_cts.odb

set_routing_layers -signal [join $tech(signal_layers) -] -clock $route(clock_layers)

# M2 carries the cells' pin access and the rails' vias, so it keeps more
# room in reserve than the layers above.
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route and repair on its parasitics
# ----------------------------------------------------------------------------

global_route -congestion_iterations 30 -congestion_report_file $report_dir/11_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 11_global_route

repair_timing -setup -setup_margin $place(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 11_global_repair

# ----------------------------------------------------------------------------
# Detailed route, fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/11_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex $tech(signal_layers) end] -droute_end_iter $route(end_iteration) -verbose 0

filler_placement $route(fillers)
global_connect
check_placement

save_stage 11_route
write_verilog $stage_dir/11_route.v
