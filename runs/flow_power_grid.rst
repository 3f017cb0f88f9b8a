.. ============================================================================
.. flow_power_grid.rst
.. M8 straps over the rows and the supply ring
.. ============================================================================

==========================================
Run Record: M8 Straps and the Supply Ring
==========================================

1 Cause
=======

The first grid had M8 straps across the core and M9 straps at a uniform
pitch, with the rails joined to M9 by stacked vias. ``pdngen`` stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (46.3320, 93.9510) - (133.4880, 98.2890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails, so a strap covers the rails below it along
their whole length, and no stack from M9 can pass it to a rail of the other
net. Narrow M8 straps set between two rails still cut off the rails about
0.5 um to either side. With M9 at one uniform pitch, the 18 um bank channel
between the macro columns was left without a VDD strap, and its rails were
reported open too.

2 Fix
=====

M8 now forms the horizontal sides of a supply ring in the core margin, 2 um
from the rows, where it joins every M9 strap; at 1 um the ring still cut off
the edge rails. The die margin grew to 24 rows (6.48 um) for it. M9 comes in
VDD and VSS pairs, 1.6 um wide and 2.4 um apart, set column by column from the
macro positions: one pair over the west strip, the channel and the side
macros each, two over the main macros, and pairs at most 21.6 um apart over
the east logic. Rails and macro M4 pins are reached by stacks from M9.

3 Before and after
==================

The outcome of each grid is listed below.

======================================== ========================================= ================
Grid                                     pdngen                                    check_power_grid
======================================== ========================================= ================
M8 1.6 um at 20 um, M9 uniform at 20 um  PDN-0179 beside every M8 strap, both nets not reached
M8 0.08 um between rails, M9 uniform     PDN-0179 in the bank channel, VDD         not reached
M8 0.12 um between rails, M9 by column   PDN-0179 beside every M8 strap            not reached
No M8, M9 uniform                        passes                                    fails, see below
M8 ring 1 um from the rows, M9 by column PDN-0179 on the edge rails                not reached
M8 ring 2 um from the rows, M9 by column passes                                    VDD and VSS pass
======================================== ========================================= ================

The failure without M8 came from tie cells, not from the grid:
``repair_tie_fanout`` in the floorplan stage had put one TIEHI beside each
side macro's ``wmask_in`` pin, over the macro, where no rail reaches. Tie
repair moved to the repair stage, after global placement.

4 Strap pitch
=============

The block's M9 straps are its supply pins, so the drop within the block lies
in the rails and the stacks. OpenSTA's power at TT, with 10% input activity
and ideal clocks on the placed design, is 80 mW in the cells and 36 mW in the
macros (the specification's figure for the macros is 40 mW). Over the 24,950
um2 of rows that is 4.6 uA/um2, or 2.5 uA for each micron of a rail. M1 and
M2 together give 28 ohm/um. A rail fed at both ends of a span L drops
I R L^2 / 8, so the 3% budget (21 mV at 0.7 V) allows L up to 49 um. The east
logic has spans of at most 21.6 um, which drop 4.1 mV, and the stack beneath
each strap, 14 cuts wide on every level, adds about 0.3 mV. The pitch keeps
a fourth of the budget in use, leaving the rest to the level above and to
the power after the clock tree. These are estimates from placement.

5 Not checked
=============

Static IR drop was not run on this layout. Sign-off's ``ir`` check, with
8 mW for each main and 2 mW for each side macro, is the measure.
