# ============================================================================
# legalize.tcl
# Legal placement of the chained block for CI
# ============================================================================
# CI stops before repair. Its floorplan check and early sign-off judge
# keep-outs and taps on legal sites, so the chained placement is legalized
# here as it stands, without repair.

source flow/common.tcl
open_layout $stage_dir/7_chains.odb

detailed_placement
check_placement -verbose

save_stage ci_legal
