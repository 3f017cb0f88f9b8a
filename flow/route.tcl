# ============================================================================
# route.tcl
# Detailed route on M2 to M7, fill
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $stage_dir/11_groute.odb

set_routing_layers -signal [join $tech(signal_layers) -] -clock $route(clock_layers)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/12_route.drc.rpt \
    -droute_end_iter $route(end_iteration) -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $route(fillers)
global_connect
check_placement

save_stage 12_route
