# ============================================================================
# eco.tcl
# Timing fixes on the routed block
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1

# The extraction is read before the constraints. The port budgets take as
# reference the register pin nearest the mean clock arrival, chosen when the
# constraints are read; read before the extraction, they chose it on a tree
# without wires, and the ECO timed the inputs against another register than
# sign-off, which reads them on the extracted block. In the closing run of
# commit 9c71d77 and in the ECO of commit 3d4ceda restarted on its routed
# block, sign-off then missed hold on wb0_addr[0] to
# u_write_path.u_port0.u_buffer.skid_addr_q[0] by 2.3 ps at FF and 0.4 ps at
# SS, a path the ECO timed with hold to spare.
read_libraries
read_db $stage_dir/12_route.odb
foreach corner {ss ff} { read_spef -corner $corner $stage_dir/12_route.spef }
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal [join $tech(signal_layers) -] -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Repair on the extracted routed block
# ----------------------------------------------------------------------------

# Repair reads the extraction of the routed block, made in a session of its
# own (flow/extract.tcl), and never calls the parasitic estimator: once
# it holds nets, removing the fillers leaves some of them stale, and repair
# stops with EST-0104.
#
# Setup is repaired by Vt swap only. A swapped cell keeps its footprint and
# pins, so its wires stay as routed, and only the nets of the hold buffers
# are routed anew. With size-up as well, the changed cells had to be legalized and
# every net routed again, and the new routes cost the repaired block 50 ps
# of setup and 30 ps of hold (a627133's routed block: +5.3 ps after repair,
# -45.0 ps after the reroute).
report_stage 13_eco_before
report_stage_wns route before

# Widths of the cells before a repair, by name.
proc cell_widths {} {
    set widths [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set widths [$inst getName] [[$inst getMaster] getWidth] }
    return $widths
}

# Place the new buffers with every cell that was there before locked, the
# Vt-swapped ones too, since they keep their footprint. A cell that electrical
# repair sized up may move, and its nets are routed again.
proc place_repairs {before} {
    set locked {}
    set added 0
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { incr added; continue }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getWidth] != [dict get $before [$inst getName]]} { lappend resized $inst; continue }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental -allow_congestion
    puts "eco: $added new cells, [llength $resized] cells sized up"
}

# Slew and capacitance are repaired first, with the same margins as after
# placement. Global route's repair works on estimates, and one net it had
# left under its 20% margin reached 324.2 ps at SS once routed (place7110/A,
# run of 034a432), over the specification's 320 ps.
set before [cell_widths]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
repair_timing -setup -sequence vt_swap -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
place_repairs $before


# The router keeps the wires it finds and routes the new nets. It can stop
# with DRT-1231 (a pin without access point) on a pin that the ECO did not
# touch, as on head_data_q[241]_reg/SI beside a sized-up flop in the run of
# f03aa4e. The nets on that pin's cell are then given new global routes and
# their wires are destroyed, and the router runs again, up to
# eco(access_rounds) times. Only if that fails are all signal wires
# destroyed and routed again from the global routes as they stand, which
# lost the slew repair once (a new global route as well left 353 router
# markers in the run of f03aa4e).
proc eco_route {} {
    global report_dir route
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/13_eco.drc.rpt \
                           -droute_end_iter $route(end_iteration) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} { return {} }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || $pins eq {}} { error "eco: detailed route stopped: $message" }
    set names {}
    foreach {match pin} $pins { lappend names $pin }
    return [lsort -unique $names]
}

proc reroute_cell_nets {pins} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach pin $pins {
        # The router prints the name as the database holds it, brackets
        # escaped; the plain form is tried as well.
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no cell $inst_name for the router's pin $pin" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            # A new connection marks the net for the incremental global route.
            $iterm disconnect
            $iterm connect $net
            puts "eco: net [$net getName] on $pin routed again"
        }
    }
    global_route -end_incremental -allow_congestion
}

# Routes what the repair left unrouted, with the pin access rounds above.
proc route_eco {} {
    global eco
    set block [ord::get_db_block]
    set round 0
    while {[set stopped [eco_route]] ne {}} {
        incr round
        puts "eco: round $round, the router found no access point on: $stopped"
        if {$round > $eco(access_rounds)} break
        reroute_cell_nets $stopped
    }
    if {$stopped ne {}} {
        puts "eco: every signal wire is destroyed and routed again on the kept global routes"
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        detailed_route -output_drc $::report_dir/13_eco.drc.rpt \
            -droute_end_iter $::route(end_iteration) -verbose 1
    }
    puts "eco: $round rounds of pin access repair"
    filler_placement $::route(fillers)
    global_connect
}

route_eco

# ----------------------------------------------------------------------------
# Final database and its extraction
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches from the wires it reads.
define_process_corner -ext_model_index 0 rules
proc write_final {} {
    global stage_dir tech
    check_placement
    write_db $stage_dir/13_final.odb
    write_verilog $stage_dir/13_final.v
    extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
    write_spef $stage_dir/13_final.spef
    foreach corner {ss ff} { read_spef -corner $corner $stage_dir/13_final.spef }
}
write_final

# ----------------------------------------------------------------------------
# Hold on the final extraction
# ----------------------------------------------------------------------------

# The hold repair above times the routed stage's extraction, and the ECO's
# own placement, routing and extraction can move a path past its margin: in
# the closing run of commit 9c71d77 the scan path from head_data_q[136] to
# head_data_q[165] of port 1's commit head, which the repair had left at 10
# ps or more, missed hold by 6.0 ps at FF on the final extraction, which
# sign-off repeated. So while hold at SS or FF on the final extraction is
# under eco(hold_guard), hold is repaired again on it, the new buffers are
# placed with every other cell locked, their nets are routed, and the block
# is extracted again, up to eco(hold_rounds) times.
set hold_round 0
while {[worst_slack -min] < $eco(hold_guard) && $hold_round < $eco(hold_rounds)} {
    incr hold_round
    puts [format "eco: hold round %d, hold WNS %.1f ps at SS, %.1f ps at FF on the final extraction" \
        $hold_round [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
    set before [cell_widths]
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
    place_repairs $before
    route_eco
    write_final
}
puts [format "eco: %d hold rounds on the final extraction, hold WNS %.1f ps at SS, %.1f ps at FF" \
    $hold_round [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
report_stage 13_final
report_stage_wns route
