.. ============================================================================
.. eco_counters.rst
.. Counter ECO of release 1.1 on the frozen routed block
.. ============================================================================

==========================================
Run Record: Counter ECO of Release 1.1
==========================================

This record covers the first form of the ECO, which copied the patched
cones whole. Its closing run, of commit 84e7aa3, missed the
``nets_rerouted`` bound, and release 1.1's block now comes from the patch
of run record Counter Patch of Release 1.1.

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

3 Trial Sign-off
================

The ECO configuration was run once in full, at six threads, on an ECO
built by ``make eco-final eco-gds eco-views`` with commit 67a77ee's RTL and
scripts on a copy of the build of the closing run of commit 958aeb9. Its
repair found nothing to repair: setup was +22.6 ps at SS and hold +7.7 ps at
FF on the extraction. It passed 25 checks,
among them equivalence with the patched synthesis, the RTL check, gate
simulation, the frozen table, slack, routing, DRC and LVS, and failed five:

- parasitics, power and IR. The new cells and nets were named with plain
  brackets (``eco_u_ring.u_counters.g_counter[6].g_below_keep[1].u_below_keep.out``),
  while the database holds the synthesized names with escaped brackets, and
  189 nets of the kept buffers reached the extraction in part only. With
  the brackets escaped on a copy of that database, parasitics passed (3 of
  3), and power and IR passed (4 of 4 and 2 of 2). The escape is in commit
  84e7aa3. Commit 510928a had meant to add it, but its map turned each
  bracket into itself.
- goals. ``nets_rerouted`` was 2,705 against the estimate's bound of 2,000.
  A comparison of the start and final DEF files of the frozen check gave
  1,459 new nets, 791 nets gone with the removed cells and 456 kept nets
  whose wires changed, 277 of them start nets. The estimate counted new and
  start nets only. The bound is kept and the miss is listed in
  signoff/pending.
- record, since runs/signoff.csv had no row for the ECO configuration yet.

The frozen check passed its seven items with 1,459 cells added, 791
removed (every one in the except list), none resized or moved, and no
change of ports, pins, pin order, outline, clock tree or placement. The
abstract LEF of the ECO's views equalled the frozen block's byte for byte
(``make eco-abstract-compare``).

4 Closing Run of Commit 84e7aa3
===============================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was run once on a clean
clone of commit 84e7aa3 with an empty build folder, and was not restarted.
It took 2 h 10 min (00:48 to 02:58 UTC on 2026-12-23), with a CI clone
beside it for ten minutes. Two earlier starts, of commits 510928a and
91067df, were stopped during the frozen flow when the trial of section 3
showed the name fault, and again when its fix proved to do nothing.

The frozen block came out as in the rebuild of commit 37c1b21 of run record
Flow Repeatability at 12 Threads: 71,071 cells and +24.7 ps of setup at SS
after its ECO stage. The counter ECO on it went as listed below, with setup
at SS and hold at FF in ps, on the extraction.

================================ ======== ========== ========= ========
Step                             Cells    Area (um2) Setup WNS Hold WNS
================================ ======== ========== ========= ========
frozen final database            71,071   10,317.0   +24.7     +10.0
after the edit (removal, cones)  71,739   10,378.2   +23.8     +8.0
after repair                     71,739   10,378.2   +23.8     +8.0
sign-off, every mode and corner  71,739   10,378.2   +24.2     +8.0
================================ ======== ========== ========= ========

The edit removed 791 cells, the same names as on the closing run of commit
958aeb9, and added the 1,459 cells of the new cones. The repair found
nothing under its margins, so no cell was added, sized or moved after the
edit, and no net was routed a second time. The worst setup path at SS is
the frozen block's own (``wb1_valid`` to port 1's head gate enable), and
the new cones have more room. The edit's router reached no violation, and
sign-off's routing and DRC checks found none.

Sign-off gave the results below.

============================ ================= ==========================
Check                        Frozen            ECO
============================ ================= ==========================
verdict                      SIGNOFF PASS      SIGNOFF OPEN (goals)
checks passed                28                28
setup at SS, hold at FF      +23.8, +10.0 ps   +24.2, +8.0 ps
IR drop VSS, VDD             2.85%, 2.16%      2.85%, 2.16%
power at TT                  101.5 mW          101.5 mW
port-register skew at SS     21.7 ps           21.9 ps
mutants (all, control)       93.3%, 95%        90%, 95%
frozen table                 not applicable    7 of 7, 791 excepted
cells added, removed         not applicable    1,459, 791
cells moved, resized         not applicable    0, 0
nets rerouted                not applicable    2,692 (bound 2,000)
============================ ================= ==========================

IR drop and power are estimates, since the macros' power is the
specification's figure. The X check on the patched RTL, the scan flush on
the ECO's netlist (8 chains, 13,038 flops), the counter proof, the clock
report and the SLVT share (4.41%) passed on the ECO, and the frozen block's
own checks and the stage margins passed. The abstract LEF of the ECO's
views equals the frozen block's.

5 Release Bars, DRC Draws and Hand-off
======================================

``signoff run signoff/amethyst_vrf_eco.toml --release`` on the same build,
at eight threads, passed 29 checks, among them the record check against the
runs/signoff.csv that the closing run wrote for both configurations, and
failed goals on the open ``nets_rerouted`` item, since the release bars
accept no open item. The verdict was SIGNOFF FAIL.

Beside it, ``make drc-draws DRC_CONFIG=signoff/amethyst_vrf_eco.toml
DRC_SEEDS="2 3 4" DRC_JOBS=2`` ran the drc check alone on three further
draws of the ECO's GDS, each with its own out folder.

====================== ======= ================ ======== ============= ========
Draw                   drc     Windows          Judged   Stock markers Seconds
====================== ======= ================ ======== ============= ========
sign-off run           pass    77 of 384        0        32,373        1,270
seed 2                 pass    77 of 384        0        32,462        1,173
seed 3                 pass    77 of 384        0        30,645        1,254
seed 4                 pass    77 of 384        0        32,588        1,250
====================== ======= ================ ======== ============= ========

The three draws together covered 163 of the 384 windows (42.4%), and with
the sign-off run's own draw 195 (50.8%), 91 of them checked more than once,
since the draw favours windows dense in wires. The summary script failed
when given the sign-off run's folder as a draw, because that run's verdict
was OPEN; it passes only draws whose verdict passed. The other 189 windows
were not checked.

``make eco-handoff eco-handoff-read eco-abstract-compare`` wrote the ECO's
hand-off folder and read it back. OpenSTA on the netlist, SPEF and func
constraints gave setup +23.8 ps and hold +19.7 ps at SS, and setup +204.7
ps and hold +8.0 ps at FF, the ECO's own figures and within 0.4 ps of
sign-off. The Liberty views have 1,651 pins each, the LEF's with the
supplies, and the abstract LEF equals the frozen block's byte for byte.

6 Not Checked
=============

The counter proof covers ``vrf_counters`` alone, and the capture edge's
hook-up in ``vrf_ring`` rests on the bench and on equivalence with the
patched RTL. No simulation reaches the saturation. The frozen block of this
run was not compared with release 1.0's beyond the sign-off figures.
