# ============================================================================
# counters_eco.tcl
# Counter cones swapped into the frozen routed block
# ============================================================================

source flow/common.tcl
source eco/settings.tcl
set ::clock_tree_built 1

read_libraries
read_db $::env(FROZEN_DB)
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $tech(signal_layers) -] -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The database holds bus bits either plain or with escaped brackets.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco: no cell $name in the frozen block" }
    return $inst
}

proc is_register {master} {
    expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------

# Every changed endpoint is cut from its net, and then each gate whose
# outputs drive nothing is removed, until none is left. Registers, clock
# gates, macros and ports stop the sweep, and so does a net that still has
# another load, so logic shared with the rest of the block stays.
set touched [dict create]
set removed [dict create]
foreach target $eco_plan(targets) {
    lassign $target name pin
    set iterm [[find_inst $name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
    $iterm disconnect
    dict set touched [$net getName] 1
}

set pending [dict keys $touched]
while {[llength $pending] > 0} {
    set next {}
    foreach net_name $pending {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} continue
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads > 0} continue
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {[is_register [$inst getMaster]]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] { if {[$other isInputSignal]} { set busy 1 } }
            if {[llength [[$iterm getNet] getBTerms]] > 0} { set busy 1 }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input isSpecial]} continue
            if {[$iterm isInputSignal]} {
                dict set touched [$input getName] 1
                lappend next [$input getName]
            } else {
                lappend next [$input getName]
            }
        }
        dict set removed [$inst getName] [[$inst getMaster] getName]
        dict unset start_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    set pending [lsort -unique $next]
}
puts "eco: [dict size $removed] cells of the old cones removed"

proc write_removed {path} {
    global removed
    set channel [open $path w]
    puts $channel "removed [dict size $removed]"
    foreach name [lsort [dict keys $removed]] { puts $channel "removed $name [dict get $removed $name]" }
    close $channel
}

# A removal-only run lists the cells that the ECO would remove from a
# frozen block, and stops.
if {[info exists ::env(ECO_REMOVE_ONLY)]} {
    write_removed $::env(ECO_REMOVE_ONLY)
    exit
}

# ----------------------------------------------------------------------------
# New cones
# ----------------------------------------------------------------------------

# Start nets are found by the register or port that drives them. A port
# drives the cone through its input buffer, as it drives the rest.
set net_map [dict create]
foreach start $eco_plan(starts) {
    lassign $start plan_net kind name pin
    if {$kind eq "inst"} {
        set iterm [[find_inst $name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: start $name/$pin has no net" }
        set net [$iterm getNet]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "eco: no port $name" }
        set net [$bterm getNet]
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] != 1} { error "eco: port $name has [llength $buffers] input buffers" }
        set net [[lindex $buffers 0] findITerm Y]
        set net [$net getNet]
    }
    dict set net_map $plan_net $net
    dict set touched [$net getName] 1
}

# New names take the prefix eco_, with brackets escaped as the database
# holds those of the synthesized netlist. Unescaped, a net named after a
# module port in a generate loop reached the extraction in part only.
proc eco_name {name kind} {
    set block [ord::get_db_block]
    set base [string trim $name _]
    set candidate [string map {[ \\[ ] \\]} "eco_$base"]
    set found [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
    if {$found ne "NULL"} { error "eco: $kind $candidate exists already" }
    return $candidate
}

proc plan_net {plan_name} {
    global net_map
    if {[dict exists $net_map $plan_name]} { return [dict get $net_map $plan_name] }
    set net [odb::dbNet_create [ord::get_db_block] [eco_name $plan_name net]]
    dict set net_map $plan_name $net
    return $net
}

set added {}
foreach cell $eco_plan(cells) {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master [eco_name $name inst]]
    foreach {pin plan_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        $iterm connect [plan_net $plan_name]
    }
    lappend added $inst
}

foreach target $eco_plan(targets) {
    lassign $target name pin plan_name
    [[find_inst $name] findITerm $pin] connect [plan_net $plan_name]
}
puts "eco: [llength $added] cells of the new cones added"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects, the start
# cells' fixed and the new ones' as they move, and is then legalized with
# every start cell locked.
proc pin_mean {inst} {
    set x 0.0
    set y 0.0
    set n 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr n
        }
    }
    if {$n == 0} { return {} }
    return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

for {set round 0} {$round < $eco_change(spread_rounds)} {incr round} {
    foreach inst $added {
        set mean [pin_mean $inst]
        if {$mean eq {}} continue
        $inst setLocation {*}$mean
        if {[$inst getPlacementStatus] eq "NONE"} { $inst setPlacementStatus PLACED }
    }
}
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: [$inst getName] connects to nothing placed" }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco_change(max_displacement)
foreach inst $locked { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets that lost or gained a pin are routed again from scratch, and the new
# ones for the first time.
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: $rerouted start nets routed again"
global_route -end_incremental -allow_congestion

source eco/route.tcl
route_eco $report_dir/eco_edit.drc.rpt

write_removed $report_dir/eco_edit.txt
set channel [open $report_dir/eco_edit.txt a]
puts $channel "added [llength $added]"
puts $channel "start nets routed again $rerouted"
close $channel

check_placement
write_db $stage_dir/12_edit.odb
