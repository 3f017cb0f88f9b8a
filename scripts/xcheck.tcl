# ============================================================================
# xcheck.tcl
# Four-state reset check of the control outputs
# ============================================================================

package require json

lassign $argv source_root out_dir
if {$source_root eq "" || $out_dir eq ""} {
    puts "xcheck: FAIL arguments are SOURCE_ROOT OUT_DIR"
    exit 1
}

proc fail {message} {
    puts "xcheck: FAIL $message"
    exit 1
}

# Exit status of a tool run, 124 when timeout stopped it
proc run {log seconds args} {
    if {![catch {exec nice -n 10 timeout $seconds {*}$args >& $log}]} { return 0 }
    set code $::errorCode
    if {[lindex $code 0] eq "CHILDSTATUS"} { return [lindex $code 2] }
    return -1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool is not installed" }
}
catch {exec iverilog -V 2>@1} banner
if {![regexp {Icarus Verilog version (\d+)} $banner -> major] || $major < 13} {
    fail "Icarus Verilog 13 or later is required, found: [lindex [split $banner \n] 0]"
}

if {![file readable design.json]} { fail "no design.json in [pwd]" }
set channel [open design.json r]
set design [json::json2dict [read $channel]]
close $channel
if {![dict exists $design files]} { fail "design.json has no files list" }

set sources {}
foreach name [dict get $design files] {
    lappend sources [file join $source_root $name]
}
# Cell and macro models come with the sources, so that a patched copy can
# bring its own.
set models [lsort [glob -nocomplain -directory [file join $source_root tb models] *.sv]]
if {[llength $models] == 0} { fail "no models in [file join $source_root tb models]" }
lappend sources {*}$models scripts/xcheck_tb.sv
foreach name $sources {
    if {![file readable $name]} { fail "cannot read $name" }
}

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

file mkdir $out_dir
set image $out_dir/xcheck.vvp
file delete -force $image

set start [clock milliseconds]
set status [run $out_dir/compile.log 300 iverilog -g2012 -o $image -s xcheck_tb {*}$sources]
if {$status == 124} { fail "iverilog timed out after 300 s" }
if {$status != 0} { fail "iverilog stopped with status $status, see $out_dir/compile.log" }

set status [run $out_dir/run.log 600 vvp -n $image]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status == 124} { fail "simulation timed out after 600 s" }
if {$status != 0} { fail "vvp stopped with status $status, see $out_dir/run.log" }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Every line of the log must be one the testbench writes.
set channel [open $out_dir/run.log r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set passed   0
set failures 0
foreach line $lines {
    if {[regexp {^XCHECK UNKNOWN } $line]} {
        puts $line
    } elseif {[regexp {^XCHECK FAIL } $line]} {
        puts $line
        incr failures
    } elseif {[regexp {^XCHECK PASS } $line]} {
        set passed 1
        set verdict $line
    } elseif {![regexp {^XCHECK INFO } $line]} {
        fail "unparsed line in $out_dir/run.log: [string range $line 0 80]"
    }
}

if {$failures} { fail "$failures outputs failed in [format %.1f $seconds] s" }
if {!$passed} { fail "the simulation ended without a verdict" }
puts "xcheck: PASS [string range $verdict 12 end] ([format %.1f $seconds] s)"
