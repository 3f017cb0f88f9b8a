# ============================================================================
# counters_repair.tcl
# Timing repair of the counter ECO, start cells kept
# ============================================================================

source flow/common.tcl
source eco/settings.tcl
source eco/route.tcl
set ::clock_tree_built 1

# Extraction first, as in the frozen ECO, so that the ports' reference
# register is chosen on the extracted block.
read_libraries
read_db $stage_dir/12_edit.odb
foreach corner {ss ff} { read_spef -corner $corner $stage_dir/12_edit.spef }
read_constraints

set block [ord::get_db_block]

# The incremental global route is started ahead of every repair. Without
# it the router's net callback stopped the session when repair swapped a
# cell's master.
proc start_routing {} {
    global tech route
    if {![info exists ::routing_set]} {
        set_routing_layers -signal [join $tech(signal_layers) -] -clock $route(clock_layers)
        foreach {layer adjustment} $route(adjustments) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        set ::routing_set 1
    }
    global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Start cells kept
# ----------------------------------------------------------------------------

# Start cells are those of the frozen block. They and every net that a
# start cell drives are marked don't-touch during repair, so repair sizes
# and buffers only the new cells and the nets they drive. A start net can
# be neither mended at its driver nor buffered past its kept loads: buffering
# capture_arrived for its new loads stopped repair with RSZ-3006 on the
# snapshot gate's pin. The marks are cleared before each database is
# written.
proc is_start_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {![string match eco_* [$inst getName]] && ![string match FILLER* $master] \
              && ![dict exists $::repair_cells [$inst getName]]}
}

set repair_cells [dict create]

proc protect_start {on} {
    set block [ord::get_db_block]
    set open_nets [dict create]
    foreach inst [$block getInsts] {
        if {[is_start_cell $inst]} {
            $inst setDoNotTouch $on
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set open_nets [[$iterm getNet] getName] 1 }
        }
    }
    set marked 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {$on && [dict exists $open_nets [$net getName]]} continue
        $net setDoNotTouch $on
        incr marked
    }
    if {$on} { puts "eco: start cells and $marked nets kept, [dict size $open_nets] nets open to repair" }
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

# New and resized cells are legalized with every start cell locked. Every
# net on a cell that repair added, sized or moved then loses its wires and
# gets a new global route: a sized cell's pins move, and a new buffer splits
# a net.
proc place_repairs {before} {
    set block [ord::get_db_block]
    set locked {}
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set ::repair_cells [$inst getName] 1
            incr added
            continue
        }
        if {[is_start_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master x y
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
            if {$now eq [dict get $before $name]} continue
            if {[is_start_cell $inst]} { error "eco: start cell $name changed in repair" }
            incr changed
            # A Vt swap keeps the footprint and pins, so its wires stay.
            if {[list [vt_base [lindex $now 0]] {*}[lrange $now 1 2]] eq [list [vt_base $master] $x $y]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $iterm }
        }
    }
    dict for {name iterm} $nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental -allow_congestion

    # A Vt swap marks its nets dirty in the router's callback, and the end of
    # the incremental global route then drops their detailed wires as well.
    # Every net with two or more pins and no wire is counted, so that the
    # detailed route runs whenever one is left.
    set unrouted 0
    foreach name [unrouted_nets] {
        if {![dict exists $nets $name]} { incr unrouted }
    }
    puts "eco: $added repair cells, $changed new cells swapped, sized or moved, [dict size $nets] nets routed again, $unrouted more without wires"
    return [expr {[dict size $nets] + $unrouted}]
}

proc vt_base {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

# The first round repairs the new cones on wires estimated from the
# placement, since they have no routes yet. Setup repair leaves out
# rebuffering, which builds its trees from the global routes and stopped
# with RSZ-0074 on a new cone's net. The estimates replace the extraction of
# the whole block, which reads frozen scan paths a few ps short of hold, so
# hold is left to the rounds on the extraction.
proc estimated_round {} {
    global eco eco_change
    set before [cell_state]
    protect_start 1
    remove_fillers
    start_routing
    estimate_parasitics -placement
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
    repair_timing -setup -setup_margin $eco_change(setup_margin) -sequence $eco_change(setup_moves)
    protect_start 0
    if {[place_repairs $before] > 0} {
        route_eco $::report_dir/eco_repair.drc.rpt
    } else {
        finish_fill
    }
}

# Later rounds read the extraction. Setup is repaired by Vt swap only, which
# keeps every footprint, and hold to a small margin, so that no frozen path,
# whose hold sign-off reads at 9 ps or more, becomes a target: a hold buffer
# in front of a kept start cell stops repair (RSZ-3009).
proc extracted_round {} {
    global eco_change cts
    set before [cell_state]
    protect_start 1
    remove_fillers
    start_routing
    repair_timing -setup -setup_margin 0 -sequence vt_swap
    repair_timing -hold -hold_margin $eco_change(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
    protect_start 0
    if {[place_repairs $before] > 0} {
        route_eco $::report_dir/eco_repair.drc.rpt
    } else {
        finish_fill
    }
}

define_process_corner -ext_model_index 0 rules
proc write_final {} {
    global stage_dir tech
    check_placement
    check_routed
    write_db $stage_dir/13_final.odb
    write_verilog $stage_dir/13_final.v
    extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
    write_spef $stage_dir/13_final.spef
    foreach corner {ss ff} { read_spef -corner $corner $stage_dir/13_final.spef }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

report_stage eco_before
estimated_round
write_final
report_stage eco_estimated

set round 0
while {([worst_slack -max] < 0 || [worst_slack -min] < $eco_change(hold_guard))
       && $round < $eco_change(extracted_rounds)} {
    incr round
    puts [format "eco: round %d on the extraction, setup WNS %.1f ps at SS, hold WNS %.1f ps at SS, %.1f ps at FF" \
        $round [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
    extracted_round
    write_final
}
puts [format "eco: %d rounds on the extraction, setup WNS %.1f ps at SS, hold WNS %.1f ps at SS, %.1f ps at FF" \
    $round [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
report_stage eco_final
