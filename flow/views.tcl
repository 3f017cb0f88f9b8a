# ============================================================================
# views.tcl
# Hand-off views of the final block
# ============================================================================
# VIEW_MODE names a sign-off mode for its SDC and VIEW_CORNER a corner for
# the timing model; with neither, the layout views are written. Each runs in
# a session of its own, since with several corners loaded the fast model
# takes the slow clock-to-output, and a second SDC read adds to the first.

source flow/common.tcl
set ::clock_tree_built 1
set view_dir $stage_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_libraries
    read_db $stage_dir/13_final.odb
    read_spef $stage_dir/13_final.spef
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/amethyst_vrf.sdc
    write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_lef $tech(lef)
    define_corners $corner
    set corner_name [string toupper $corner]
    read_liberty -corner $corner $tech(lib,$corner_name)
    foreach lib $tech(macro_libs,$corner_name) { read_liberty -corner $corner $lib }
    read_db $stage_dir/13_final.odb
    read_spef $stage_dir/13_final.spef

    # write_timing_model counts the driving cell of the clock port into every
    # arc, and set_drive does not remove it. The model is therefore timed from
    # the constraints without their set_driving_cell line, and the parent
    # brings its own drivers.
    set channel [open constraints/amethyst_vrf.sdc]
    set constraints [read $channel]
    close $channel
    if {[regsub -all -line {^set_driving_cell .*$} $constraints {} constraints] != 1} {
        error "views.tcl: expected one set_driving_cell line in constraints/amethyst_vrf.sdc"
    }
    set model_sdc $view_dir/model_$corner.sdc
    set channel [open $model_sdc w]
    puts -nonewline $channel $constraints
    close $channel

    set ::env(SIGNOFF_MODE) func
    read_sdc $model_sdc
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    exit
}

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

read_libraries
read_db $stage_dir/13_final.odb

write_def $view_dir/$design.def
write_verilog $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_power.v

# ----------------------------------------------------------------------------
# Abstract LEF: pins as placed, M1 to M8 obstructed, supplies on M9
# ----------------------------------------------------------------------------

# The tool obstructs every layer it finds occupied, M9 and the Vt implants
# included, and an M9 obstruction over the outline would hide the supply
# pins. Its OBS group is replaced by one rectangle of the whole outline on
# each of M1 to M8. M8 holds the ring's horizontal sides and the pads of
# every supply stack, so the parent cannot route on it either.
write_abstract_lef -bloat_occupied_layers $view_dir/abstract_raw.lef
set channel [open $view_dir/abstract_raw.lef]
set abstract [read $channel]
close $channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstruction "  END\n"
set start [string first "\n  OBS\n" $abstract]
set stop [string first "\n  END\n" $abstract [expr {$start + 1}]]
if {$start < 0 || $stop < 0 || [string first "\n  OBS\n" $abstract [expr {$start + 1}]] >= 0} {
    error "views.tcl: expected one OBS group in the abstract LEF"
}
set abstract [string replace $abstract [expr {$start + 1}] [expr {$stop + 6}] $obstruction]
foreach net {VDD VSS} {
    if {![regexp "PIN $net\n\[^\n\]*\n\[^\n\]*\n    PORT\n      LAYER M9 ;" $abstract]} {
        error "views.tcl: $net has no M9 pin in the abstract LEF"
    }
}
set channel [open $view_dir/$design.lef w]
puts -nonewline $channel $abstract
close $channel
file delete $view_dir/abstract_raw.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $stage_dir/13_final.spef
file copy -force $stage_dir/13_final.spef $view_dir/$design.spef
