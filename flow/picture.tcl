# ============================================================================
# picture.tcl
# Small layout picture of a stage database
# ============================================================================
# Usage: PICTURE_DB=x.odb PICTURE=x.png openroad -no_init -exit flow/picture.tcl
# Needs QT_QPA_PLATFORM=offscreen on a machine without a display.

source $::env(TECH_DIR)/setup.tcl
read_db $::env(PICTURE_DB)

# Cells and macros only; the supply straps and wires would hide them.
set hidden {Layers/M8 Layers/M9 Nets/Power Nets/Ground Nets/Signal Nets/Clock}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }

# Below about 0.15 um a pixel the viewer leaves standard cells out, so the
# picture is drawn large and then reduced.
set large [file rootname $::env(PICTURE)].large.png
save_image -width 1200 {*}$options $large
exec convert $large -resize 600x -colors 32 $::env(PICTURE)
file delete $large
