# ============================================================================
# counters_eco.tcl
# Counter patch on the frozen routed block
# ============================================================================

source flow/common.tcl
source eco/settings.tcl
set ::clock_tree_built 1

read_libraries
read_db $::env(FROZEN_DB)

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
# Patch logic
# ----------------------------------------------------------------------------

# The frozen block's wrapping increment stays. Its next value, which drives
# each counter bit's D pin and the snapshot bit above it, is the new rule's
# sum wherever the counter does not overflow, and the patch adds the rest:
#
#   overflow    = counter[31:3] all ones, next[3] low, not in reset
#   snapshot D  = next | overflow
#   counter D   = (next | overflow) & ~capture
#   gate enable = old enable | capture
#
# An increment of at most 7 carries out of bit 31 only when bits 31 to 3
# are all ones and the low three bits carry, and bit 3 of the next value is
# then low. A core reset clears the next value, and the overflow term holds
# the reset too, through snapshot bit 0's input, which is ~reset. Equivalence
# with the patched RTL's synthesis is sign-off's equiv check.
#
# Every net is found by a register or clock gate name: the D and QN pins of
# the counter and snapshot registers and the ENA pins of the counter and
# snapshot clock gates. Repair buffers in front of those pins stay, and
# their names are never read.

proc register_pin {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin has no net" }
    return $iterm
}

set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
    return $net
}

set added {}
proc add_cell {name master_name connections} {
    global added
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        $iterm connect $net
    }
    lappend added $inst
    return $inst
}

# A net takes its driver's name with _net added: the netlist may not give a
# cell and a net one name.
proc new_net {name} {
    set block [ord::get_db_block]
    set name ${name}_net
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    return [odb::dbNet_create $block $name]
}

set prefix u_ring.u_counters.g_counter

# ~reset and the capture reach all seven counters. Each is taken through a
# buffer of its own placed at its frozen driver, so that the frozen net
# gains one load beside its driver and the long new net is the buffer's,
# which repair may size and buffer.
set anchors [dict create]
proc local_copy {name net} {
    global anchors
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "NULL"} { error "eco: [$net getName] has no driving cell" }
    set copy [new_net $name]
    set inst [add_cell $name BUFx4f_ASAP7_75t_L [list A [touch $net] Y $copy]]
    dict set anchors $inst $driver
    return $copy
}
set not_reset [local_copy eco_not_reset [[register_pin u_ring.snapshot_q\[0\]_reg D] getNet]]
set capture   [local_copy eco_capture [[register_pin u_ring.u_snapshot_gate.u_icg ENA] getNet]]

# Bits 31 to 3 in OR groups of the QN outputs; all ones is all groups low.
set qn_groups {{3 4 5 6 7} {8 9 10 11 12} {13 14 15 16 17} {18 19 20 21 22} {23 24 25 26 27} {28 29 30 31}}

for {set c 0} {$c < 7} {incr c} {
    set counter "eco_counter$c"
    set next {}
    set qn {}
    for {set b 0} {$b < 32} {incr b} {
        set count_d [register_pin "$prefix\[$c\].count_q\[$b\]_reg" D]
        set snap_d  [register_pin "u_ring.snapshot_q\[[expr {32 * $c + $b + 1}]\]_reg" D]
        lappend next [list $count_d [touch [$count_d getNet]] $snap_d [touch [$snap_d getNet]]]
        lappend qn [[register_pin "$prefix\[$c\].count_q\[$b\]_reg" QN] getNet]
    }

    # Overflow
    set groups {}
    foreach bits $qn_groups {
        set group [new_net ${counter}_ones[llength $groups]]
        set connections {}
        foreach bit $bits pin {A B C D E} {
            if {$bit eq ""} break
            lappend connections $pin [touch [lindex $qn $bit]]
        }
        set master [expr {[llength $bits] == 5 ? "OR5x1_ASAP7_75t_L" : "OR4x1_ASAP7_75t_L"}]
        add_cell ${counter}_ones[llength $groups] $master [list {*}$connections Y $group]
        lappend groups $group
    }
    # The next value's bit 3 passes the frozen reset select and comes last,
    # so it meets the early terms in the final gate, one for the snapshot
    # bits and one for the counter bits.
    set low_groups  [new_net ${counter}_low_groups]
    set high_groups [new_net ${counter}_high_groups]
    set not_full    [new_net ${counter}_not_full]
    set no_carry    [new_net ${counter}_no_carry]
    add_cell ${counter}_low_groups  OR4x1_ASAP7_75t_L \
        [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $low_groups]
    add_cell ${counter}_high_groups OR2x2_ASAP7_75t_L [list A [lindex $groups 4] B [lindex $groups 5] Y $high_groups]
    add_cell ${counter}_not_full    NOR2x1_ASAP7_75t_L [list A $low_groups B $high_groups Y $not_full]
    add_cell ${counter}_no_carry    NAND2x1_ASAP7_75t_L [list A $not_full B $not_reset Y $no_carry]
    lassign [lindex $next 3] - next3
    foreach side {snapshot count} {
        set overflow($side) [new_net ${counter}_overflow_$side]
        add_cell ${counter}_overflow_$side NOR2x2_ASAP7_75t_L [list A $next3 B $no_carry Y $overflow($side)]
    }

    # Capture select and clock gate enable
    set not_capture [new_net ${counter}_not_capture]
    add_cell ${counter}_not_capture INVx3_ASAP7_75t_L [list A $capture Y $not_capture]
    set gate_ena [register_pin "$prefix\[$c\].u_count_gate.u_icg" ENA]
    set old_enable [touch [$gate_ena getNet]]
    set enable [new_net ${counter}_enable]
    $gate_ena disconnect
    $gate_ena connect $enable
    add_cell ${counter}_enable OR2x2_ASAP7_75t_L [list A $old_enable B $capture Y $enable]

    # Each bit's two D pins
    for {set b 0} {$b < 32} {incr b} {
        lassign [lindex $next $b] count_d count_net snap_d snap_net
        set snap_new  [new_net ${counter}_snapshot$b]
        set count_new [new_net ${counter}_count$b]
        $snap_d disconnect
        $count_d disconnect
        $snap_d connect $snap_new
        $count_d connect $count_new
        add_cell ${counter}_snapshot$b OR2x2_ASAP7_75t_L [list A $snap_net B $overflow(snapshot) Y $snap_new]
        add_cell ${counter}_count$b    OA21x2_ASAP7_75t_L \
            [list A1 $count_net A2 $overflow(count) B $not_capture Y $count_new]
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
    }
}
puts "eco: [llength $added] patch cells added"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A gate whose outputs no longer drive anything is removed, and then the
# gates in front of it, until none is left. Registers, clock gates, macros
# and ports stop the sweep. The patch keeps every old net in use, so the
# sweep is expected to find nothing; it runs so that a rebuilt frozen block
# with another structure is cleaned all the same.
set removed [dict create]
set pending [dict keys $touched]
while {[llength $pending] > 0} {
    set next_round {}
    foreach net_name $pending {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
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
        if {[is_register [$inst getMaster]] || [lsearch -exact $added $inst] >= 0} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input isSpecial]} continue
            touch $input
            lappend next_round [$input getName]
        }
        dict set removed [$inst getName] [[$inst getMaster] getName]
        dict unset start_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    set pending [lsort -unique $next_round]
}
puts "eco: [dict size $removed] dead cells removed"

proc write_removed {path} {
    global removed
    set channel [open $path w]
    puts $channel "removed [dict size $removed]"
    foreach name [lsort [dict keys $removed]] { puts $channel "removed $name [dict get $removed $name]" }
    close $channel
}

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

dict for {inst driver} $anchors {
    $inst setLocation {*}[$driver getLocation]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < $eco_change(spread_rounds)} {incr round} {
    foreach inst $added {
        if {[dict exists $anchors $inst]} continue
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
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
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

check_routed
check_placement
write_db $stage_dir/12_edit.odb
