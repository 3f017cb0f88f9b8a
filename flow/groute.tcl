# ============================================================================
# groute.tcl
# Global route and repair on its parasitics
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
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 30 -congestion_report_file $report_dir/11_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 11_groute_before_repair

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/11_groute.incremental.rpt

estimate_parasitics -global_routing
report_stage 11_groute
report_stage_wns groute
save_stage 11_groute
