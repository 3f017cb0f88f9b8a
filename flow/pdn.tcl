# ============================================================================
# pdn.tcl
# Power grid: rails, M8 ring, M9 straps, macro stacks
# ============================================================================

source flow/common.tcl
open_layout $stage_dir/4_taps.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M9 strap pairs by column
# ----------------------------------------------------------------------------

# The macros cut the rows into three columns of rails (west strip, bank
# channel, east logic), and each must be crossed by both nets. So M9 comes in
# VDD and VSS pairs, set column by column from the macro positions: one pair
# over the west strip, two over the main macros, two over the channel, two
# over the side macros, and pairs at most the M9 pitch apart over the east
# logic. The channel's pairs stand at the two ends of its rows, over the
# macros' clock buffers: with one pair in its middle, the row end beside bank
# 1's side macro dropped 3.4% on VSS once clock-tree buffers shared it (run
# record Closing Run of Commit b9db2fb).
#
# A side macro's supply pins are M4 lines 96 nm wide (about 5 ohm a um), so
# the run along a pin from a strap's stack to the macro's connection at its
# centre is a large part of the drop there (specification, section 8.3). Four
# straps, VSS, VDD, VSS, VDD, give each pin a stack of its net on both sides
# of the centre. They are 0.8 um wide at a 2.4 um pitch so that they fit over
# the 8.17 um pins: pdngen drops a 1.6 um strap closer than about 2.4 um to
# the next. M9.S.8 asks for 1.0 um. Centred on the macro, or shifted 0.24 um
# either way, the outer straps lost every via to the pins (PDN-0195); shifted
# 0.4 um west, all four keep them, the west one with four columns where it
# overhangs the pins' ends.
proc column {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    if {[llength [lsort -unique $edges]] != 1} { error "pdn.tcl: $master macros are not in one column" }
    return [lindex $edges 0]
}
lassign [column fakeram7_64x256] main_llx main_urx
lassign [column fakeregfile_64x64] side_llx side_urx
set core_urx [expr {double([$core xMax]) / $dbu}]
set halo_x [lindex $floorplan(row_halo) 0]

set pair_width [expr {2 * $pdn(m9_width) + $pdn(m9_spacing)}]
set centres [list \
    [expr {($core_llx + $main_llx - $halo_x) / 2}] \
    [expr {$main_llx + 0.25 * ($main_urx - $main_llx)}] \
    [expr {$main_llx + 0.75 * ($main_urx - $main_llx)}] \
    [expr {$main_urx + $halo_x + $pair_width / 2}] \
    [expr {$side_llx - $halo_x - $pair_width / 2}]]
set east_llx [expr {$side_urx + $halo_x}]
set east_pairs [expr {int(ceil(($core_urx - $east_llx) / $pdn(m9_pitch)))}]
set east_step [expr {($core_urx - $east_llx) / $east_pairs}]
for {set pair 0} {$pair < $east_pairs} {incr pair} {
    lappend centres [expr {$east_llx + ($pair + 0.5) * $east_step}]
}

# ----------------------------------------------------------------------------
# Core grid, with M9 as the block's supply pins
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -extend_to_core_ring

# M8 runs parallel to the rails, and a strap over the rows cuts the rails of
# the other net off from the M9 stacks (PDN-0179). So M8 forms the ring's
# horizontal sides in the margin, where it joins every M9 strap.
add_pdn_ring -grid core -layers {M8 M9} -widths [list $pdn(ring_width) $pdn(ring_width)] \
    -spacings [list $pdn(ring_spacing) $pdn(ring_spacing)] \
    -core_offsets [list $pdn(ring_offset) $pdn(ring_offset)]
foreach centre $centres {
    set offset [expr {round(($centre - $pair_width / 2 - $core_llx) / 0.08) * 0.08}]
    add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) \
        -pitch [expr {$core_urx - $core_llx}] -offset $offset -number_of_straps 1 -extend_to_core_ring
}
# -offset places a strap's centre.
set side_centre [expr {($side_llx + $side_urx) / 2 + $pdn(side_shift)}]
foreach {net step} {VSS -1.5 VDD -0.5 VSS 0.5 VDD 1.5} {
    set offset [expr {round(($side_centre + $step * $pdn(side_pitch) - $core_llx) / 0.08) * 0.08}]
    add_pdn_stripe -grid core -layer M9 -width $pdn(side_width) -nets $net \
        -pitch [expr {$core_urx - $core_llx}] -offset $offset -number_of_straps 1 -extend_to_core_ring
}

# Vias at the kit's safe cut pitches: V6 needs 78 nm and V8 114 nm, or the
# deck's spacing and GDS checks fail. A stack from a rail to M9 is two cuts
# wide, so that its M3 to M8 pads leave most tracks under a strap free.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns $pdn(stack_columns)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros: stacks from M9 to their M4 supply pins
# ----------------------------------------------------------------------------

# The deck allows an M7 shape at most 640 nm wide across its length (M7.W.2).
# A stack that spans a 1.6 um M9 strap leaves M7 pads 1.5 um wide, so the
# macros' stacks are cut to five columns. Their cuts stand 0.112 um apart
# across the stack, which makes the M5 pads 0.472 um and the M7 pads 0.480
# um wide: at 0.114 the M5 pads were 0.480 um, 20 times the 24 nm minimum
# width, which M5.W.3 forbids (even multiples), and M5.W.2 allows no more
# than 0.480 um, so a sixth column cannot stand. Each macro
# supply pin draws its current through one such stack on each net, and with
# two columns the stacks took 13.7 of the 25.7 mV drop at the side macros.

define_pdn_grid -name macros -macro -cells $tech(macros) -voltage_domains CORE \
    -halo [concat $floorplan(row_halo) $floorplan(row_halo)]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $pdn(macro_cut_pitch) 0.114] \
    -max_columns $pdn(macro_columns)

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_pdn
