# ============================================================================
# eco.tcl
# Timing fixes on the routed block with extracted parasitics
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
open_stage $stage_dir/12_route.odb

set block [ord::get_db_block]
set_routing_layers -signal [join $tech(signal_layers) -] -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc extract {name} {
    global tech stage_dir
    define_process_corner -ext_model_index 0 rules
    extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
    write_spef $stage_dir/$name.spef
    load_parasitics $stage_dir/$name.spef
}

# Every edit of the database leaves the estimator with nets to update, and
# repair then stops with EST-0104. Estimating all nets afresh clears that,
# and the extraction read over it leaves new and moved nets on placement
# estimates until they are routed.
proc load_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner {ss ff} { read_spef -corner $corner $spef }
}

proc violations {} {
    return [expr {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0}]
}

# ----------------------------------------------------------------------------
# Extraction of the routed block
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches from the wires it reads.
set routed $stage_dir/13_eco.input.odb
write_db $routed
extract 13_eco.input
set spef $stage_dir/13_eco.input.spef
report_stage 13_eco_before

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs on the extracted parasitics, legalizes the new and
# resized cells with the others locked, and routes again only the nets whose
# pins were added or moved. Buffers are not removed, since a merged net would
# keep the old wires of its unmoved pins.
for {set round 1} {$round <= $eco(rounds) && [violations]} {incr round} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # Repair runs without incremental global routing, since rebuffering then
    # builds its trees from global routes that a database read from disk
    # lacks (RSZ-0074). The nets it touches are routed globally afterwards.
    remove_fillers
    load_parasitics $spef
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_buffer_removal
    repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: round $round, [dict size $touched] nets to route again"

    global_route -congestion_iterations 30
    detailed_route -output_drc $::report_dir/13_eco.drc.rpt \
        -droute_end_iter $route(end_iteration) -verbose 1
    filler_placement $route(fillers)
    global_connect

    set routed $stage_dir/13_eco.round$round.odb
    write_db $routed
    extract 13_eco.round$round
    set spef $stage_dir/13_eco.round$round.spef
    report_stage 13_eco_round$round
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# The last database written ahead of its extraction is the final one.
check_placement
report_stage 13_final
report_stage_wns route
file copy -force $routed $stage_dir/13_final.odb
write_verilog $stage_dir/13_final.v
