# ============================================================================
# place.tcl
# Timing-driven global placement
# ============================================================================

source flow/common.tcl
open_stage $stage_dir/5_pdn.odb
set_gate_latency

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches all 13,038 scan flops. The placer's first repair resizes
# about 280 flops while the net is still whole, and each resize rebuilds
# its Steiner tree and delay, which took 11 of the 16 minutes of this
# stage. A buffer tree of nearby flops from the initial placement keeps
# each resize on a net of 20 loads. The placer's repair rebuffers the net
# as it sees fit.
global_placement -skip_nesterov_place

proc split_by_location {loads size} {
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    if {$groups <= 1} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set cut [expr {round(double([llength $loads]) * ($groups / 2) / $groups)}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                   [split_by_location [lrange $sorted $cut end] $size]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set net scan_en
set level 0
while {1} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
        if {!$placed} { error "place.tcl: [get_full_name $pin] has no location" }
        lappend loads [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $loads] <= $place(scan_enable_loads)} break

    set index 0
    foreach group [split_by_location $loads $place(scan_enable_loads)] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $place(scan_enable_buffer) -net $net \
            -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
            -buffer_name scan_enable_buffer_${level}_$index -net_name scan_enable_${level}_$index
        incr index
    }
    puts "scan enable tree: level $level, [llength $loads] loads, $index buffers"
    incr level
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place(density) -pad_left 1 -pad_right 1

save_stage 6_place
