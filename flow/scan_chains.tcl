# ============================================================================
# scan_chains.tcl
# Eight scan chains stitched by placement
# ============================================================================

source flow/common.tcl
open_stage $stage_dir/6_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set chains $scan(chains)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_chains.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set ring_flops {}
foreach cell [all_registers -clock clk_ring -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend ring_flops $inst }
}
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend core_flops $inst }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $ring_flops] + [llength $core_flops] != $scan_flops} {
    error "scan_chains.tcl: [llength $ring_flops] ring and [llength $core_flops] core flops of $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Core flops are cut into eight vertical strips of equal count, chain 0 taking
# fewer since the ring flops lead it. Each strip runs north to south down its
# west half and back up its east half, so both chain ends lie at the north
# edge with the scan pins.
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
set share [expr {double($total) / $chains}]
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0]}]]

# Within a strip the flops of one clock gate follow each other, in strip
# order, so that a shift path mostly stays inside one gated subtree and
# shares its clock down to the lower levels of that subtree.
proc clock_groups {flops} {
    set members [dict create]
    foreach inst $flops { dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst }
    set ordered {}
    foreach clock [dict keys $members] { lappend ordered {*}[dict get $members $clock] }
    return $ordered
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set stop [expr {int(round(($chain + 1) * $share)) - [llength $ring_flops]}]
    if {$chain == $chains - 1} { set stop [llength $by_x] }
    set strip [lmap pair [lrange $by_x $start [expr {$stop - 1}]] {lindex $pair 0}]
    set start $stop

    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -decreasing -index 1 [lmap inst [lrange $strip 0 [expr {$half - 1}]] {list $inst [lindex [centre $inst] 1]}]]
    set east [lsort -integer -index 1 [lmap inst [lrange $strip $half end] {list $inst [lindex [centre $inst] 1]}]]
    set order($chain) [clock_groups [lmap pair [concat $west $east] {lindex $pair 0}]]
}

# The ring flops lead chain 0, ordered from the ring pins outwards.
set ring_order [lmap pair [lsort -integer -decreasing -index 1 \
    [lmap inst $ring_flops {list $inst [lindex [centre $inst] 1]}]] {lindex $pair 0}]

# A synchronizer's second stage follows its first, so that the first stage
# feeds nothing but the second and never ends a chain. Second stages are
# passed over where they stand and put in behind their first stage.
proc keep_pairs {flops} {
    set block [ord::get_db_block]
    set ordered {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regsub {\.stage2_reg$} $name {.stage1_reg} first] && [$block findInst $first] ne "NULL"} continue
        lappend ordered $inst
        if {[regsub {\.stage1_reg$} $name {.stage2_reg} second]} {
            set next [$block findInst $second]
            if {$next eq "NULL"} { error "scan_chains.tcl: $name has no second stage" }
            lappend ordered $next
        }
    }
    return $ordered
}

set ring_order [keep_pairs $ring_order]
for {set chain 0} {$chain < $chains} {incr chain} { set order($chain) [keep_pairs $order($chain)] }

# ----------------------------------------------------------------------------
# Lockup latch between the clock domains of chain 0
# ----------------------------------------------------------------------------

# The latch is open while clk_ring is low, so the last ring flop's data
# reaches the first clk flop half a shift cycle late, whatever the skew
# between the two clock trees.
set lockup [odb::dbInst_create $block [$db findMaster $scan(lockup)] scan_lockup_ring]
[$lockup findITerm CLK] connect [net_of_port clk_ring]
set first_core [lindex $order(0) 0]
lassign [centre $first_core] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A net left with no load loses its driver, and so on back to the tie.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unloaded $input }
}

proc link {from to pin} {
    set iterm [$to findITerm $pin]
    $iterm disconnect
    $iterm connect [[$from findITerm QN] getNet]
}

# Each chain's QN output drives the next SI, so the chains invert.
for {set chain 0} {$chain < $chains} {incr chain} {
    set elements $order($chain)
    if {$chain == 0} { set elements [concat $ring_order [list $lockup] $elements] }

    set first [lindex $elements 0]
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect [net_of_port "scan_in\[$chain\]"]

    for {set index 1} {$index < [llength $elements]} {incr index} {
        set previous [lindex $elements [expr {$index - 1}]]
        set current  [lindex $elements $index]
        if {$current eq $lockup} {
            [$lockup findITerm D] connect [[$previous findITerm QN] getNet]
        } elseif {$previous eq $lockup} {
            set iterm [$current findITerm SI]
            $iterm disconnect
            set net [odb::dbNet_create $block scan_lockup_ring_q]
            [$lockup findITerm Q] connect $net
            $iterm connect $net
        } else {
            link $previous $current SI
        }
    }

    # The RTL ties scan_out low; the tie and any buffer after it go, and the
    # last flop drives the port.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set out [net_of_port "scan_out\[$chain\]"]
    $bterm disconnect
    remove_unloaded $out
    $bterm connect [[[lindex $elements end] findITerm QN] getNet]

    set length($chain) [expr {[llength $elements] - ($chain == 0 ? 1 : 0)}]
}

# ----------------------------------------------------------------------------
# Each chain traced from its scan_in to its scan_out
# ----------------------------------------------------------------------------

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ($master eq $::scan(lockup) && $pin eq "D")} {
            lappend loads $inst
        } elseif {[string match BUF* $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $loads
}

set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {[llength [set loads [scan_loads $net]]] == 1} {
        set inst [lindex $loads 0]
        set net [[$inst findITerm [expr {$inst eq $lockup ? "Q" : "QN"}]] getNet]
        incr count
    }
    if {[llength $loads] > 1} { error "scan_chains.tcl: chain $chain forks at [$net getName]" }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] < 0} {
        error "scan_chains.tcl: chain $chain ends at [$net getName] after $count elements, not at scan_out"
    }
    if {$count != [llength $order($chain)] + ($chain == 0 ? [llength $ring_order] + 1 : 0)} {
        error "scan_chains.tcl: chain $chain traced $count elements"
    }
    incr traced $count
}
if {$traced != $scan_flops + 1} { error "scan_chains.tcl: chains hold $traced of [expr {$scan_flops + 1}] elements" }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set channel [open $report_dir/7_chains.txt w]
puts $channel [format "ring flops leading chain 0   %6d" [llength $ring_order]]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $channel [format "chain %d                      %6d flops" $chain $length($chain)]
}
close $channel

save_stage 7_chains
