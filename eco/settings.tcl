# ============================================================================
# settings.tcl
# Settings of the counter ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Placement of the new cones
# ----------------------------------------------------------------------------

set eco_change(spread_rounds)    20
set eco_change(max_displacement) 40

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the new cells and the nets they touch may change. The margins are
# the frozen ECO's, so that the new paths leave sign-off the same room.
set eco_change(setup_margin)     $eco(setup_margin)
set eco_change(hold_margin)      $eco(hold_margin)
set eco_change(hold_rounds)      $eco(hold_rounds)
set eco_change(hold_guard)       $eco(hold_guard)
