# ============================================================================
# rc_block.sdc
# Constraints of the small test block, in ps and fF
# ============================================================================

create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay  420 -clock clk $inputs
set_output_delay 375 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 4.0 [all_outputs]
