# ============================================================================
# eco_picture.tcl
# Routed ECO block with its new cells marked
# ============================================================================
# Usage: PICTURE_DB=eco.odb FROZEN_DB=frozen.odb PICTURE=x.png TECH_DIR=build/tech \
#        QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/eco_picture.tcl

source $::env(TECH_DIR)/setup.tcl

# Names of the frozen block's cells
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $::env(FROZEN_DB)
set frozen_cells [dict create]
foreach inst [[[$frozen getChip] getBlock] getInsts] { dict set frozen_cells [$inst getName] 1 }
odb::dbDatabase_destroy $frozen

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set x0    [expr {double([$die xMin]) / $dbu}]
set y0    [expr {double([$die yMin]) / $dbu}]
set x1    [expr {double([$die xMax]) / $dbu}]
set y1    [expr {double([$die yMax]) / $dbu}]

# Routed block at 0.25 um a pixel, the M8 and M9 straps and the rails left out
set resolution 0.25
set hidden {Layers/M8 Layers/M9 Layers/V8 Layers/V9 Nets/Power Nets/Ground}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
set large [file rootname $::env(PICTURE)].large.png
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution {*}$options $large

# New cells as red squares at their centres
set draw {}
set marked 0
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x0) / $resolution}]
    set y [expr {($y1 - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $resolution}]
    lappend draw [format "rectangle %.0f,%.0f %.0f,%.0f" [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}]]
    incr marked
}
if {$marked == 0} { error "eco_picture: no cell differs from the frozen block" }
puts "eco_picture: $marked cells marked"

exec convert $large -fill red -stroke red -draw [join $draw " "] -resize 600x -colors 64 $::env(PICTURE)
file delete $large
