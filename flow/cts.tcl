# ============================================================================
# cts.tcl
# Clock trees, macro clock pins, repair with propagated clocks
# ============================================================================

source flow/common.tcl
open_stage $stage_dir/9_detail.odb

set block [ord::get_db_block]

# The kit's clock wire estimate assumes 51 ohm/um; the tree runs on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a sub-tree of their own, clocked
# well before the flops. Their clock pins leave the net until the register
# tree exists, and then take a buffer of their own off that tree.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(macros)} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend macro_clocks [list $inst $pin]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -balance_levels -apply_ndr none

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each macro gets a clock buffer of its own beside its clock pin, driven from
# the ungated net that feeds its write data gate (u_main_data_gate or
# u_side_data_gate). That tap lies one gate and a gated subtree above the
# data registers, so the macro clock leads them by about 100 ps at SS. The
# lead covers the macro's 50 ps hold on its inputs and is gained by the read
# path out of the macro; the macro's 218 ps access keeps its outputs clear
# of hold.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "cts.tcl: [$net getName] has no driver"
}

set buffer_master [[ord::get_db] findMaster $cts(macro_buffer)]
set channel [open $report_dir/10_cts.macro_clocks.txt w]
foreach inst [lsort -unique [lmap entry $macro_clocks {lindex $entry 0}]] {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} { error "cts.tcl: [$inst getName] has no bank" }
    set main [expr {[[$inst getMaster] getName] eq "fakeram7_64x256"}]
    set kind [expr {$main ? "main" : "side"}]
    set gate [$block findInst "g_bank\\\[$bank\\\].u_bank.u_${kind}_data_gate.u_icg"]
    if {$gate eq "NULL"} { error "cts.tcl: bank $bank has no $kind data gate" }
    set tap [[$gate findITerm CLK] getNet]

    set name clkbuf_macro_${bank}_$kind
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net

    set pins [lmap entry $macro_clocks {expr {[lindex $entry 0] eq $inst ? [lindex $entry 1] : [continue]}}]
    foreach pin $pins { [$inst findITerm $pin] connect $net }
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    $buffer setLocation [expr {$main ? [$pin_box xMax] + 1000 : [$pin_box xMin] - 2000}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts $channel [format "%-40s %-10s from %s" [$inst getName] $pins [$tap getName]]
}
close $channel

# ----------------------------------------------------------------------------
# Constraints again, with the tree built
# ----------------------------------------------------------------------------

# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/amethyst_vrf.sdc
estimate_parasitics -placement

repair_clock_nets
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $place(setup_margin) -max_utilization [expr {100 * $place(max_util)}]
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent) -max_utilization [expr {100 * $place(max_util)}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/10_cts.skew.txt
report_stage 10_cts
report_stage_wns cts
save_stage 10_cts
