.. ============================================================================
.. eco_counters.rst
.. Counter ECO of release 1.1 on the frozen routed block
.. ============================================================================

==========================================
Run Record: Counter ECO of Release 1.1
==========================================

1 Change and Method
===================

Release 1.1 turns the seven event counters into interval counters that
saturate at 2^32 - 1 and restart after every capture edge (Interface
Description of release 1.1, section 7.1). The change is made on the frozen
routed block of the flow of commit 958aeb9, which ``make`` rebuilds from the
frozen files. The RTL, bench, model and document changes are patches in
eco/, applied by ``make eco-src`` to copies under ``build/eco/src``, and
the copy is synthesized by ``flow/synth.tcl``.

``eco/cones.py`` reads the patched netlist and lists the changed endpoints
(the D pins of the 224 counter bits and of snapshot bits 1 to 224, and the
enables of the seven counter clock gates), the cells of their fan-in cones
back to registers, clock gates, macros and ports, and the start registers
by name. ``eco/counters_eco.tcl`` cuts the endpoints from their nets in the
frozen final database, removes every gate that then drives nothing, copies
the new cones in, places them at the mean of their pins and legalizes them
with every start cell locked, and routes the touched nets incrementally.
``eco/counters_repair.tcl`` repairs the new cones with the start cells and
every net that reaches no new cell marked don't-touch, first on wires
estimated from the placement and then on the extraction, and writes the
ECO's final database, netlist and extraction beside the frozen block's.

2 Development Runs
==================

The scripts were first run on the frozen final database of the closing run
of commit 958aeb9, at eight threads. The first patch formed the carry out
from the 33-bit sum. Synthesis made it a ripple through all 32 bits, and the
block read -536.9 ps of setup at SS after the edit (TNS -139.4 ns, 580
endpoints). A second form, with the carry out taken from the low three bits
and an AND of the rest, still synthesized to a ripple of the increment's
carry, 20 gates long:

::

    u_ring.u_counters.count_enable_reg/QN   454.85
    eco_075151/Y (BUFx2)                     525.02
    eco_075597/Y (OR5x1)                     876.66
    eco_075603/Y (OR3x1)                    1296.53
    u_ring.snapshot_q[124]_reg/D            1723.14   slack -536.86

Repair on placement estimates brought it to +11.2 ps (393 Vt swaps, 156
cells sized up, 6 clones), but the routed and extracted block read -206.4
ps at SS with every gate of the path in SLVT. The fix passes each counter's
group terms of the carry through 14 kept buffer cells (``vrf_keep``), so
that synthesis cannot rebuild the ripple. With ideal clocks and no wires the
cones' worst path then ends at 454 ps against 878 ps, and the block read
+22.6 ps of setup at SS straight after the edit, the frozen block's own
worst paths (``wb1_valid`` into port 1's head gate) being the limit.

The first repair runs stopped in the tools. Rebuffering built its trees from
the global routes and stopped with RSZ-0074 on a new cone's net, and a Vt
swap without the incremental global route started stopped the session in
the router's net callback (signal 11 in ``GlobalRouter::addDirtyNet``).
Hold repair under estimated wires read frozen scan paths at 0.4 ps and
stopped with RSZ-3009 on a buffer before a kept start cell. Setup repair now
leaves out rebuffering, the incremental global route is started before
every repair, and hold is repaired only on the extraction, to a 5 ps margin
under every frozen path's hold.

The removal was also run alone on a rebuild of commit 37c1b21, whose
detailed route parted from the closing run of commit 958aeb9 (run record
Flow Repeatability at 12 Threads). Both frozen blocks gave the same 791
removed cells by name: 719 synthesized gates, 56 placement repair buffers,
12 hold buffers and 4 fanout buffers, all present from the clock tree stage
on. The ECO configuration's except list is written from that list by
``eco/frozen_except.py``.
