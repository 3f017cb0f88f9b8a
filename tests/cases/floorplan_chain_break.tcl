# ============================================================================
# floorplan_chain_break.tcl
# Placed database with one scan chain cut
# ============================================================================
# Usage: openroad -no_init -exit tests/cases/floorplan_chain_break.tcl
#        with CASE_INPUT (placed .odb) and CASE_OUTPUT set

proc fail {message} {
    puts "floorplan_chain_break: FAIL $message"
    exit 1
}

foreach name {CASE_INPUT CASE_OUTPUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(CASE_INPUT)]} { fail "cannot read $::env(CASE_INPUT)" }
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The 100th scan flop in name order loses its scan input, so the chain that
# holds it stops one flop short of its scan_out port.
set flops [lsort [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $flops] < 100} { fail "only [llength $flops] scan flops in $::env(CASE_INPUT)" }
set victim [$block findInst [lindex $flops 99]]
set scan_in [$victim findITerm SI]
if {[$scan_in getNet] eq "NULL"} { fail "[$victim getName] has no scan input net" }
puts "floorplan_chain_break: SI of [$victim getName] cut from [[$scan_in getNet] getName]"
$scan_in disconnect

write_db $::env(CASE_OUTPUT)
