# ============================================================================
# place.tcl
# Timing-driven global placement
# ============================================================================

source flow/common.tcl
open_stage $stage_dir/5_pdn.odb
set_gate_latency

global_placement -timing_driven -density $place(density) -pad_left 1 -pad_right 1

save_stage 6_place
