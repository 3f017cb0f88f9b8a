# ============================================================================
# route.tcl
# Incremental detailed routing of an ECO
# ============================================================================

# The router keeps the wires it finds and routes the rest. Where it stops
# with DRT-1231 (a pin without access point), the nets on that pin's cell
# get new global routes and lose their wires, and it runs again, up to
# eco(access_rounds) times.
proc eco_detailed_route {report} {
    global route
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $route(end_iteration) -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} { return {} }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || $pins eq {}} { error "eco: detailed route stopped: $message" }
    set names {}
    foreach {match pin} $pins { lappend names $pin }
    return [lsort -unique $names]
}

proc eco_reroute_cells {pins} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach pin $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "eco: no cell $inst_name for the router's pin $pin" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            $iterm disconnect
            $iterm connect $net
            puts "eco: net [$net getName] on $pin routed again"
        }
    }
    global_route -end_incremental -allow_congestion
}

proc route_eco {report} {
    global eco route
    set round 0
    while {[set stopped [eco_detailed_route $report]] ne {}} {
        incr round
        puts "eco: round $round, the router found no access point on: $stopped"
        if {$round > $eco(access_rounds)} { error "eco: no access point after $round rounds" }
        eco_reroute_cells $stopped
    }
    puts "eco: $round rounds of pin access repair"
    finish_fill
}

proc finish_fill {} {
    global route
    filler_placement $route(fillers)
    global_connect
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }
    return $names
}

proc check_routed {} {
    set names [unrouted_nets]
    if {[llength $names] > 0} {
        error "eco: [llength $names] nets have no wire: [lrange $names 0 4]"
    }
    puts "eco: every signal net with two or more pins has its wire"
}
