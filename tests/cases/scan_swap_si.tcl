# ============================================================================
# scan_swap_si.tcl
# Two scan inputs of chain 3 swapped in a netlist copy
# ============================================================================

lassign $argv stage_dir copy
if {$stage_dir eq "" || $copy eq ""} {
    puts "scan_swap_si: FAIL arguments are STAGE_DIR COPY"
    exit 1
}
set chain  3
set first  10
set second 20

proc fail {message} {
    puts "scan_swap_si: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Source netlist
# ----------------------------------------------------------------------------

# The newest stage netlist after the chain stage, as the check takes it,
# or else one written from the chain database
set chains_db $stage_dir/7_chains.odb
if {![file exists $chains_db]} { fail "no $chains_db, the chain stage has not run" }

set source ""
set newest 0
foreach candidate [glob -nocomplain -directory $stage_dir {[0-9]*_*.v}] {
    if {![regexp {^([0-9]+)_\w+\.v$} [file tail $candidate] -> stage]} continue
    set stage [scan $stage %d]
    if {$stage < 7 || $stage <= $newest} continue
    if {[file mtime $candidate] < [file mtime $chains_db]} continue
    set newest $stage
    set source $candidate
}

if {$source eq ""} {
    set source [file rootname $copy].chains.v
    set script [file rootname $copy].write.tcl
    set channel [open $script w]
    puts $channel "read_db $chains_db"
    puts $channel "write_verilog $source"
    close $channel
    if {[catch {exec nice openroad -no_init -exit $script >& [file rootname $copy].write.log}]} {
        fail "openroad could not write $source"
    }
}

set channel [open $source r]
set statements [split [read $channel] ";"]
close $channel

# ----------------------------------------------------------------------------
# Chain order from scan_in
# ----------------------------------------------------------------------------

set index 0
foreach statement $statements {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $statement -> cell name]} {
        set pins [dict create]
        foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
            dict set pins $pin [string trim $net]
        }
        if {[string match SDFH* $cell]} {
            lappend scan_load([dict get $pins SI]) [list $name $index]
            set output_of($name) [dict get $pins QN]
        }
        if {[string match BUF* $cell]} {
            lappend buffer_load([dict get $pins A]) [dict get $pins Y]
        }
    }
    incr index
}

# Scan flops fed by a net, through any buffers
proc fed_by {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[info exists ::scan_load($net)]} { lappend flops {*}$::scan_load($net) }
        if {[info exists ::buffer_load($net)]} { lappend nets {*}$::buffer_load($net) }
    }
    return $flops
}

set net "scan_in\[$chain\]"
for {set position 1} {$position <= $second} {incr position} {
    set flops [fed_by $net]
    if {[llength $flops] != 1} { fail "chain $chain splits at flop $position" }
    lassign [lindex $flops 0] name place($position)
    set net $output_of($name)
}

# ----------------------------------------------------------------------------
# Swap and write
# ----------------------------------------------------------------------------

# Text positions of the net inside .SI( ), which may hold backslashes
proc scan_input {text} {
    regexp -indices {\.SI\(([^()]*)\)} $text -> range
    return $range
}

set text_first   [lindex $statements $place($first)]
set text_second  [lindex $statements $place($second)]
set range_first  [scan_input $text_first]
set range_second [scan_input $text_second]
set net_first    [string range $text_first {*}$range_first]
set net_second   [string range $text_second {*}$range_second]
lset statements $place($first)  [string replace $text_first {*}$range_first $net_second]
lset statements $place($second) [string replace $text_second {*}$range_second $net_first]

set channel [open $copy w]
puts -nonewline $channel [join $statements ";"]
close $channel
puts "scan_swap_si: $copy has the scan inputs of flops $first and $second of chain $chain swapped"
