# ============================================================================
# floorplan.tcl
# Core outline from synthesized area, macros, pins
# ============================================================================

source flow/common.tcl

read_libraries
read_verilog $stage_dir/1_synth.v
link_design $design
set_dont_use $tech(dont_use)

set block [ord::get_db_block]

# ABC's buffers go; repair puts back those that placement shows are needed.
remove_buffers

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Cell area is counted with every flop as its scan twin, since the swap
# follows; the twin of DFFHQNxN is SDFHxN.
set dbu [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set site_width 0.054
set row_height 0.270
set core_area  [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set core_width [expr {sqrt($core_area / $floorplan(aspect))}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $floorplan(aspect) / $row_height) * $row_height}]

# The margin between core and die holds the supply ring.
set margin [expr {$floorplan(margin_rows) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site $tech(site)
source $tech(tracks)

set channel [open $report_dir/2_floorplan.size.txt w]
puts $channel [format "cell area (scan)   %10.1f um2" $cell_area]
puts $channel [format "macro area         %10.1f um2" $macro_area]
puts $channel [format "core               %10.3f x %.3f um" $core_width $core_height]
puts $channel [format "die                %10.3f x %.3f um" $die_width $die_height]
puts $channel [format "utilization        %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl

# Timing before placement, with the wire load left out
read_sdc constraints/amethyst_vrf.sdc
report_stage_wns floorplan

save_stage 2_floorplan
