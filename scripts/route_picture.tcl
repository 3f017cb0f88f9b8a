# ============================================================================
# route_picture.tcl
# Small picture of the routed block
# ============================================================================
# Usage: PICTURE_DB=13_final.odb PICTURE=x.png TECH_DIR=build/tech \
#        QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/route_picture.tcl

source $::env(TECH_DIR)/setup.tcl
read_db $::env(PICTURE_DB)

# Signal and clock wires over cells and macros; the M8 and M9 straps and the
# rails would cover them.
set hidden {Layers/M8 Layers/M9 Layers/V8 Layers/V9 Nets/Power Nets/Ground}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }

set large [file rootname $::env(PICTURE)].large.png
save_image -width 1200 {*}$options $large
exec convert $large -resize 600x -colors 64 $::env(PICTURE)
file delete $large
