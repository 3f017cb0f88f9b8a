# ============================================================================
# views.tcl
# Hand-off views of the final block
# ============================================================================
# VIEW_CORNER names one corner for the timing model; without it the layout
# views are written. Each corner runs in a session of its own, since with
# several corners loaded the fast model takes the slow clock-to-output.

source flow/common.tcl
set ::clock_tree_built 1
set view_dir $stage_dir/views
file mkdir $view_dir

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_lef $tech(lef)
    define_corners $corner
    set corner_name [string toupper $corner]
    read_liberty -corner $corner $tech(lib,$corner_name)
    foreach lib $tech(macro_libs,$corner_name) { read_liberty -corner $corner $lib }
    read_db $stage_dir/13_final.odb
    set ::env(SIGNOFF_MODE) func
    read_sdc constraints/amethyst_vrf.sdc
    read_spef $stage_dir/13_final.spef

    # A driving cell on the ports would be counted into every arc of the
    # model, and the parent block brings its own drivers.
    set_drive 0 [all_inputs]
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    exit
}

open_stage $stage_dir/13_final.odb

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

write_def $view_dir/$design.def
write_verilog $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_power.v
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $stage_dir/13_final.spef
file copy -force $stage_dir/13_final.spef $view_dir/$design.spef

set ::env(SIGNOFF_MODE) func
read_sdc constraints/amethyst_vrf.sdc
write_sdc -no_timestamp $view_dir/$design.sdc
