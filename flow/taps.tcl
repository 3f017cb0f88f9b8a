# ============================================================================
# taps.tcl
# Row cuts around macros, well taps
# ============================================================================

source flow/common.tcl
open_layout $stage_dir/3_scan.odb

# The row halo is the placement keep-out around each macro. It keeps cells
# off the macros' M4 pin edge, where each main macro brings out 521 pins.
lassign $floorplan(row_halo) halo_x halo_y
tapcell \
    -distance $pdn(tap_distance) \
    -tapcell_master $tech(tap) \
    -endcap_master $tech(tap) \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y

save_stage 4_taps
