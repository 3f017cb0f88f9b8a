# ============================================================================
# clean.tcl
# Router markers left by the ECO, routed again on the ECO's database
# ============================================================================

# The ECO's router can end with markers that its own later iterations do
# not reduce: in the run of commit f50c4bc it stopped once on a pin without
# access point (DRT-1231), routed that cell's nets again, and then held 221
# markers from its fifth iteration to its 64th. A new call of the router on
# the written database, which reads the wires as they stand and checks them
# afresh, ended with none. This stage makes that call whenever the ECO's
# report lists a marker, and otherwise passes the database on unchanged.

source flow/common.tcl
set ::clock_tree_built 1
open_stage $stage_dir/13_final.odb
set_routing_layers -signal [join $tech(signal_layers) -] -clock $route(clock_layers)

# Markers in a router report, one 'violation type' line each. A missing
# report is an error, since the ECO writes one even when it holds none.
proc count_markers {path} {
    if {![file exists $path]} { error "clean.tcl: no router report $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^violation type:} $text]
}

set markers [count_markers $report_dir/13_eco.drc.rpt]
puts "clean: the ECO's route left $markers markers"
set round 0
while {$markers > 0 && $round < $clean(rounds)} {
    incr round
    detailed_route -output_drc $report_dir/14_clean.drc.rpt \
        -droute_end_iter $route(end_iteration) -verbose 1
    set markers [count_markers $report_dir/14_clean.drc.rpt]
    puts "clean: round $round left $markers markers"
}
puts "clean: $round rounds of routing, $markers markers left"
check_placement

# The database is written before extraction, which drops the router's
# patches from the wires it reads.
write_db $stage_dir/14_clean.odb
write_verilog $stage_dir/14_clean.v

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $stage_dir/14_clean.spef
foreach corner {ss ff} { read_spef -corner $corner $stage_dir/14_clean.spef }
report_stage 14_clean
