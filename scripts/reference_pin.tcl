# ============================================================================
# reference_pin.tcl
# Which register the port budgets take as reference, and input hold at FF
# ============================================================================
# A probe, not a check. Run by openroad with TECH_DIR, STAGE_DIR, REPORT_DIR,
# PROBE_DB (a routed database), PROBE_SPEF (its extraction), PROBE_ORDER
# (sdc_first: constraints read before the extraction, as the ECO stage did
# before commit 958aeb9; spef_first: the extraction first) and PROBE_CORNERS
# ("ss ff" as in the flow, or "ff" alone as sign-off loads one corner).
# It prints the reference register of each clock and the worst hold paths
# from the inputs at FF, so that the orders can be compared.

foreach name {PROBE_DB PROBE_SPEF PROBE_ORDER PROBE_CORNERS} {
    if {![info exists ::env($name)]} { error "reference_pin: $name not set" }
}
set order $::env(PROBE_ORDER)
if {$order ni {sdc_first spef_first}} { error "reference_pin: unknown order $order" }
set corners $::env(PROBE_CORNERS)
if {"ff" ni $corners} { error "reference_pin: the corners must include ff" }

source flow/common.tcl
set ::clock_tree_built 1

read_lef $tech(lef)
define_corners {*}$corners
foreach corner $corners {
    set corner_name [string toupper $corner]
    read_liberty -corner $corner $tech(lib,$corner_name)
    foreach lib $tech(macro_libs,$corner_name) { read_liberty -corner $corner $lib }
}
read_db $::env(PROBE_DB)

proc read_extraction {} {
    foreach corner $::corners { read_spef -corner $corner $::env(PROBE_SPEF) }
}
if {$order eq "spef_first"} { read_extraction }
set ::env(SIGNOFF_MODE) func
read_sdc constraints/amethyst_vrf.sdc
if {$order eq "sdc_first"} { read_extraction }

foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference_pin: $order corners {$corners} reference $key"
}
puts [format "reference_pin: %s corners {%s} hold WNS at FF %.2f ps" $order $corners \
    [worst_slack -min -corner ff]]
report_checks -path_delay min -corner ff -from [all_inputs] -format end -group_path_count 5 -digits 2
report_checks -path_delay min -corner ff -from [get_ports {wb0_addr[0]}] -digits 2
