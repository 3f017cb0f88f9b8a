# ============================================================================
# scan_swap.tcl
# Swap every flop for its SDFH scan twin
# ============================================================================

source flow/common.tcl
open_layout $stage_dir/2_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# OpenROAD's scan_replace fails on ASAP7, so the swap is done on the database.
# SDFH has QN only, like DFFHQN, so D, CLK and QN carry over unchanged. SE
# goes to scan_en; SI takes the flop's own D net until the chains are
# stitched, which leaves the function unchanged in either mode.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: no scan_en net" }

set swapped [dict create]
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $from -> drive flavour]} continue
    set to [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$to eq "NULL"} { error "scan_swap.tcl: no scan twin for $from" }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $to $name]
    foreach pin {D CLK QN} {
        [$twin findITerm $pin] connect [dict get $nets $pin]
    }
    [$twin findITerm SI] connect [dict get $nets D]
    [$twin findITerm SE] connect $scan_enable
    dict incr swapped "$from -> [$to getName]"
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan_swap.tcl: $left flops have no scan twin" }

set channel [open $report_dir/3_scan.swap.txt w]
dict for {kind count} $swapped { puts $channel [format "%-44s %6d" $kind $count] }
close $channel

save_stage 3_scan
