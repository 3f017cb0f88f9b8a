# ============================================================================
# scan_flush.tcl
# Shift simulation through every scan chain
# ============================================================================

package require json

lassign $argv stage_dir out_dir netlist
if {$stage_dir eq "" || $out_dir eq ""} {
    puts "scan_flush: FAIL arguments are STAGE_DIR OUT_DIR ?NETLIST?"
    exit 1
}
set tech_dir [expr {[info exists ::env(TECH_DIR)] ? $::env(TECH_DIR) : "build/tech"}]

file mkdir $out_dir
set result [open $out_dir/scan_flush.txt w]

proc say {line} {
    puts $line
    puts $::result $line
}

proc fail {message} {
    say "scan_flush: FAIL $message"
    close $::result
    exit 1
}

# Exit status of a tool run, 124 when timeout stopped it
proc run {log seconds args} {
    if {![catch {exec nice -n 10 timeout $seconds {*}$args >& $log}]} { return 0 }
    set code $::errorCode
    if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
    return -1
}

proc slurp {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

foreach tool {yosys verilator openroad timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The newest stage netlist written after the chain stage, or else one
# written here from the chain database.
set chains_db $stage_dir/7_chains.odb
if {![file exists $chains_db]} { fail "no $chains_db, the chain stage has not run" }

if {$netlist eq ""} {
    set newest 0
    foreach candidate [glob -nocomplain -directory $stage_dir {[0-9]*_*.v}] {
        if {![regexp {^([0-9]+)_\w+\.v$} [file tail $candidate] -> stage]} continue
        set stage [scan $stage %d]
        if {$stage < 7 || $stage <= $newest} continue
        if {[file mtime $candidate] < [file mtime $chains_db]} continue
        set newest  $stage
        set netlist $candidate
    }
}

if {$netlist eq ""} {
    set netlist $out_dir/7_chains.v
    set channel [open $out_dir/write_netlist.tcl w]
    puts $channel "read_db $chains_db"
    puts $channel "write_verilog $netlist"
    close $channel
    set status [run $out_dir/write_netlist.log 300 openroad -no_init -exit $out_dir/write_netlist.tcl]
    if {$status != 0} { fail "openroad could not write $netlist (status $status)" }
}
if {![file readable $netlist]} { fail "cannot read $netlist" }
say "scan_flush: netlist $netlist"

set text [slurp $netlist]
if {![regexp {\n\s*input\s+\[(\d+):0\]\s+scan_in;} $text -> high]} { fail "no scan_in bus in $netlist" }
set chains [expr {$high + 1}]
set scan_flops [llength [regexp -all -inline {\n\s*SDFH\w+\s} $text]]

# Cell types, and those with no pins at all (taps, fill)
set used    [dict create]
set pinless [dict create]
foreach {statement cell} [regexp -all -inline {\n\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    dict set used $cell 1
}
foreach {statement cell} [regexp -all -inline {\n\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\);} $text] {
    dict set pinless $cell 1
}
unset text

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report $stage_dir/reports/7_chains.txt
if {![file readable $report]} { fail "cannot read $report" }
set number 0
set ring_flops -1
foreach line [split [slurp $report] "\n"] {
    incr number
    if {[string trim $line] eq ""} continue
    if {[regexp {^ring flops leading chain 0\s+(\d+)$} $line -> count]} {
        set ring_flops $count
    } elseif {[regexp {^chain (\d+)\s+(\d+) flops$} $line -> chain count]} {
        if {[info exists length($chain)]} { fail "chain $chain is listed twice in $report" }
        set length($chain) $count
    } else {
        fail "unparsed line $number of $report: $line"
    }
}
if {$ring_flops < 0} { fail "$report gives no ring flop count" }
if {[array size length] != $chains} { fail "$report lists [array size length] chains, the netlist has $chains" }

set longest 0
set listed  0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![info exists length($chain)]} { fail "$report has no chain $chain" }
    set longest [expr {max($longest, $length($chain))}]
    incr listed $length($chain)
}
say [format "scan_flush: report %d chains, %d flops, %d ring flops leading chain 0" $chains $listed $ring_flops]
say [format "scan_flush: netlist %d scan flops" $scan_flops]

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Liberty models every cell with a stated function. The clock gate has none
# and the macros have only timing views, so those come from the project's
# own models.
set setup $tech_dir/setup.tcl
if {![file readable $setup]} { fail "no $setup, run make tech" }
source $setup
set liberty $tech(lib,TT)
if {![file readable $liberty]} { fail "cannot read $liberty" }

file mkdir $out_dir/cells
set cells $out_dir/cells/asap7_cells.v
file delete -force $cells
set status [run $out_dir/cells/yosys.log 300 yosys -q \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells"]
if {$status != 0} { fail "yosys could not model the cells of $liberty (status $status)" }

set models [list tb/models/asap7_icg.sv]
foreach macro $tech(macros) { lappend models tb/models/$macro.sv }

set modeled [dict create]
foreach file [concat [list $cells] $models] {
    if {![file readable $file]} { fail "cannot read $file" }
    foreach {statement module} [regexp -all -inline {\n\s*module\s+(\w+)} "\n[slurp $file]"] {
        dict set modeled $module 1
    }
}

set physical {}
set missing  {}
foreach cell [lsort [dict keys $used]] {
    if {[dict exists $modeled $cell]} continue
    if {[dict exists $pinless $cell]} {
        lappend physical $cell
    } else {
        lappend missing $cell
    }
}
if {[llength $missing]} { fail "no model for [join $missing {, }]" }

# Cells without pins carry no logic and get empty modules.
set empty $out_dir/cells/physical_cells.v
set channel [open $empty w]
foreach cell $physical { puts $channel "module $cell;\nendmodule\n" }
close $channel

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

set marker [expr {2 * $longest + 64}]
set cycles [expr {$marker + 16 + 2 * $longest + 64}]

set objects $out_dir/obj
file delete -force $objects
set start [clock milliseconds]
set status [run $out_dir/build.log 1800 verilator --binary --timing -j 4 --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-LATCH -Wno-TIMESCALEMOD \
    --top-module scan_flush_tb --Mdir $objects -o scan_flush -MAKEFLAGS {OPT_FAST=-O1 OPT_GLOBAL=-O1} \
    $cells $empty {*}$models $netlist scripts/scan_flush_tb.sv]
set build_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status == 124} { fail "verilator timed out after 1800 s" }
if {$status != 0} { fail "verilator stopped with status $status, see $out_dir/build.log" }

set trace $out_dir/stream.txt
file delete -force $trace
set start [clock milliseconds]
set status [run $out_dir/run.log 600 $objects/scan_flush +cycles=$cycles +marker=$marker +trace=$trace \
    +verilator+seed+1 +verilator+rand+reset+2]
set run_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status == 124} { fail "simulation timed out after 600 s" }
if {$status != 0} { fail "simulation stopped with status $status, see $out_dir/run.log" }

# Verilator's own closing lines begin with a dash.
set done 0
foreach line [split [string trimright [slurp $out_dir/run.log] "\n"] "\n"] {
    if {[regexp "^SCAN_FLUSH DONE $cycles cycles\$" $line]} {
        set done 1
    } elseif {![string match "- *" $line]} {
        fail "unparsed line in $out_dir/run.log: [string range $line 0 80]"
    }
}
if {!$done} { fail "the simulation did not finish its $cycles cycles" }
say [format "scan_flush: %d shift cycles, build %.0f s, run %.1f s" $cycles $build_seconds $run_seconds]

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

set input {}
for {set chain 0} {$chain < $chains} {incr chain} { set output($chain) {} }

set expected 0
foreach line [split [string trimright [slurp $trace] "\n"] "\n"] {
    if {![regexp {^(\d+) ([01]) ([01]+)$} $line -> cycle bit outputs]
        || $cycle != $expected || [string length $outputs] != $chains} {
        fail "unparsed line [expr {$expected + 1}] of $trace: [string range $line 0 80]"
    }
    lappend input $bit
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend output($chain) [string index $outputs [expr {$chains - 1 - $chain}]]
    }
    incr expected
}
if {$expected != $cycles} { fail "$trace holds $expected of $cycles cycles" }

# First run of at least 16 equal bits from cycle from on: start and length
proc marker_run {bits from} {
    set count [llength $bits]
    set start $from
    while {$start < $count} {
        set end $start
        while {$end + 1 < $count && [lindex $bits [expr {$end + 1}]] == [lindex $bits $start]} { incr end }
        set run [expr {$end - $start + 1}]
        if {$run >= 16 && ($start == 0 || [lindex $bits [expr {$start - 1}]] != [lindex $bits $start])} {
            return [list $start $run]
        }
        set start [expr {$end + 1}]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The input's marker run includes the two ones of 0011 ahead of it. Under
# inversion the output shows the same run in zeros, so its start gives the
# length and its value the polarity.
lassign [marker_run $input [expr {$marker - 4}]] marker_start marker_length
if {$marker_start eq "" || $marker_start > $marker} { fail "no marker in the input stream" }

say [format "%-6s %8s %8s %9s %10s  %s" chain report measured polarity mismatches verdict]
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bits $output($chain)
    set found [marker_run $bits [expr {$marker_start + 1}]]
    set reason ""
    set measured "-"
    set polarity "-"
    set mismatches "-"

    if {$found eq "" || [lindex $found 1] != $marker_length} {
        set reason "marker from scan_in\[$chain\] never reached scan_out\[$chain\]"
    } else {
        set measured [expr {[lindex $found 0] - $marker_start}]
        set inverted [expr {[lindex $bits [lindex $found 0]] != [lindex $input $marker_start]}]
        set polarity [expr {$inverted ? "inverted" : "true"}]

        set mismatches 0
        for {set cycle $measured} {$cycle < $cycles} {incr cycle} {
            if {[lindex $bits $cycle] != ([lindex $input [expr {$cycle - $measured}]] ^ $inverted)} { incr mismatches }
        }

        # Every scan flop inverts, and the lockup latch and buffers do not.
        if {$measured != $length($chain)} {
            set reason "length $measured, the chain report gives $length($chain)"
        } elseif {$mismatches} {
            set reason "$mismatches bits differ from the pattern"
        } elseif {$inverted != $measured % 2} {
            set reason "output $polarity after $measured inverting flops"
        }
    }

    if {$reason eq ""} {
        say [format "%-6d %8d %8d %9s %10d  PASS" $chain $length($chain) $measured $polarity $mismatches]
    } else {
        say [format "%-6d %8d %8s %9s %10s  FAIL chain %d %s" $chain $length($chain) $measured $polarity \
            $mismatches $chain $reason]
        incr failed
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$listed != $scan_flops} {
    say "scan_flush: FAIL the chain report holds $listed flops, the netlist has $scan_flops scan flops"
    incr failed
}
if {$failed} { fail "$failed findings" }
say "scan_flush: PASS $chains chains, $listed flops flushed"
close $result
