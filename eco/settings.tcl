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

# Only the new cells and the nets they touch may change. Setup has the
# frozen ECO's margin. Hold has a smaller one, under every frozen path's
# hold at sign-off, and a round on the extraction starts while the worst
# hold is under the frozen ECO's guard.
set eco_change(setup_margin)     $eco(setup_margin)
set eco_change(setup_moves)      vt_swap,sizeup,swap,clone,split
set eco_change(hold_margin)      5
set eco_change(hold_guard)       $eco(hold_guard)
set eco_change(extracted_rounds) 3
