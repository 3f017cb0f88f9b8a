# ============================================================================
# slvt_share.tcl
# SLVT share of standard cells in a netlist
# ============================================================================
# Usage: tclsh slvt_share.tcl NETLIST.v [LIMIT]
# Exits 1 when the share is over the limit or the netlist cannot be read.

lassign $argv netlist limit
if {$limit eq ""} { set limit 0.25 }

proc fail {message} {
    puts "slvt_share: FAIL $message"
    exit 1
}

if {$netlist eq ""} { fail "no netlist given" }
if {![file readable $netlist]} { fail "cannot read $netlist" }

set channel [open $netlist r]
set text [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------

# Comments go first; every statement left must be one that a mapped
# netlist holds, or the count would be unsure.
regsub -all {/\*.*?\*/} $text {} text
regsub -all -line {//.*$} $text {} text

array set count {L 0 SL 0 R 0 other 0}
set modules 0
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq ""} continue
    if {[regexp {^module\s} $statement]} { incr modules; continue }
    if {[regexp {^(input|output|inout|wire|assign|supply0|supply1)\s} $statement]} continue
    if {[regexp {^(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> cell instance]} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> flavour]} {
            incr count($flavour)
        } else {
            incr count(other)
        }
        continue
    }
    fail "unparsed statement: [string range $statement 0 80]"
}

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

set cells [expr {$count(L) + $count(SL) + $count(R)}]
if {$modules == 0} { fail "no module in $netlist" }
if {$cells == 0} { fail "no standard cells in $netlist" }

set share [expr {double($count(SL)) / $cells}]
puts [format "slvt_share: %d cells, LVT %d, SLVT %d, RVT %d, other %d" \
    $cells $count(L) $count(SL) $count(R) $count(other)]
puts [format "slvt_share: SLVT %.2f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} { fail [format "SLVT share %.2f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]] }
puts "slvt_share: PASS"
