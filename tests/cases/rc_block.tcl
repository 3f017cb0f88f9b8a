# ============================================================================
# rc_block.tcl
# Small placed, clocked and routed block for the own checks
# ============================================================================
# Env: UNIT, NETLIST, OUT (folder), TECH_DIR, THREADS, UTILIZATION.

source $::env(TECH_DIR)/setup.tcl
set unit $::env(UNIT)
set out  $::env(OUT)
set_thread_count $::env(THREADS)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_lef $tech(lef)
define_corners ss ff
read_liberty -corner ss $tech(lib,SS)
read_liberty -corner ff $tech(lib,FF)
read_verilog $::env(NETLIST)
link_design $unit
set_dont_use $tech(dont_use)

read_sdc tests/cases/rc_block.sdc
source $tech(layer_rc)

# ----------------------------------------------------------------------------
# Floorplan, pins, taps, rails
# ----------------------------------------------------------------------------

initialize_floorplan -utilization [expr {100 * $::env(UTILIZATION)}] -aspect_ratio 1.0 \
    -core_space 3.24 -site $tech(site)
source $tech(tracks)

# The crossbar has over 3,000 ports, which fit this outline only one track
# apart.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks
tapcell -distance 25 -tapcell_master $tech(tap) -endcap_master $tech(tap)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}
pdngen
write_db $out/floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design
detailed_placement
write_db $out/place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -apply_ndr none
set ::clock_tree_built 1
read_sdc tests/cases/rc_block.sdc
detailed_placement
write_db $out/cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30

# Two passes of the detailed router give every net its wires, and the checks
# read only wires and clocks, so the later repair passes are left out.
detailed_route -droute_end_iter 1 -verbose 0
global_connect
write_db $out/route.odb
