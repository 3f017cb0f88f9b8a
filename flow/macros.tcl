# ============================================================================
# macros.tcl
# Bank macro placement from the data flow
# ============================================================================
# Sourced by floorplan.tcl with the core initialized.

set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Find the macros of each bank
# ----------------------------------------------------------------------------

array unset main_macro
array unset side_macro
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $tech(macros)} continue
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
        error "macros.tcl: [$inst getName] belongs to no bank"
    }
    if {$master eq "fakeram7_64x256"} { set main_macro($bank) $inst }
    if {$master eq "fakeregfile_64x64"} { set side_macro($bank) $inst }
}
if {[array size main_macro] != 4 || [array size side_macro] != 4} {
    error "macros.tcl: expected 4 main and 4 side macros, found [array size main_macro] and [array size side_macro]"
}

proc size_um {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# x on the site grid, y on the M4 track grid, so that macro pins sit on tracks
proc snap {value grid} {
    return [format %.3f [expr {round($value / $grid) * $grid}]]
}

# ----------------------------------------------------------------------------
# Main macros: one column at the west side, bank 0 north, pins facing east
# ----------------------------------------------------------------------------

lassign [size_um $main_macro(0)] main_width main_height
lassign [size_um $side_macro(0)] side_width side_height
set halo_x [lindex $floorplan(row_halo) 0]
set halo_y [lindex $floorplan(row_halo) 1]

# Each main macro's lowest output pin (rd_out[0], M4) lies 48 nm above its
# edge, which is too close to the M4 obstruction of an abutting macro below
# (three M4 spacing markers that the router could not clear). The macros
# therefore stand a small gap apart.
set macro_gap    $floorplan(macro_gap)
set stack_height [expr {4 * $main_height + 3 * $macro_gap}]
set core_height  [expr {$core_ury - $core_lly}]
if {$stack_height + 2 * $halo_y > $core_height} {
    error [format "macros.tcl: four main macros (%.1f um) do not fit a core %.1f um tall; rearrange the macros" \
        $stack_height $core_height]
}

set main_x   [snap [expr {$core_llx + $floorplan(main_column)}] 0.054]
set stack_top [expr {$core_ury - ($core_height - $stack_height) / 2}]
set stack_top [expr {floor($stack_top / 0.048) * 0.048}]

for {set bank 0} {$bank < 4} {incr bank} {
    set y [snap [expr {$stack_top - ($bank + 1) * $main_height - $bank * $macro_gap}] 0.048]
    set main_y($bank) $y
    place_macro -macro_name [$main_macro($bank) getName] -location [list $main_x $y] -orientation MY
}

# ----------------------------------------------------------------------------
# Side macros: east of the bank channel, centred on their main macro
# ----------------------------------------------------------------------------

# The channel between the two columns holds both macros' pin registers and
# the main macros' hold buffers; it is measured between the row halos.
set side_x [expr {$main_x + $main_width + $halo_x + $floorplan(bank_channel) + $halo_x}]
set side_x [format %.3f [expr {ceil($side_x / 0.054) * 0.054}]]
for {set bank 0} {$bank < 4} {incr bank} {
    set y [snap [expr {$main_y($bank) + ($main_height - $side_height) / 2}] 0.048]
    place_macro -macro_name [$side_macro($bank) getName] -location [list $side_x $y] -orientation R0
}

for {set bank 0} {$bank < 4} {incr bank} {
    $main_macro($bank) setPlacementStatus FIRM
    $side_macro($bank) setPlacementStatus FIRM
}
