.. ============================================================================
.. flow_closing_958aeb9.rst
.. Whole make signoff of commit 958aeb9: the ECO reads the extraction before
.. the constraints
.. ============================================================================

=========================================
Run Record: Closing Run of Commit 958aeb9
=========================================

1 Changes Against Commit 9c71d77
================================

Commit 9c71d77's closing run missed hold by 6.0 ps at FF on one scan path
after the ECO's routing, and by 2.3 ps at FF on the input path from
``wb0_addr[0]`` to ``u_write_path.u_port0.u_buffer.skid_addr_q[0]`` (run
record Closing Run of Commit 9c71d77). Two commits change the ECO stage
and nothing before it:

- Commit 3d4ceda repairs hold again on the ECO's final extraction, places
  and routes the new buffers and extracts again (``eco(hold_rounds)``, two
  rounds at most).
- Commit 958aeb9 reads the routed stage's extraction before the
  constraints, so that the port budgets' reference register is chosen on
  the extracted block, as sign-off chooses it. A hold round now also starts
  while the worst hold at SS or FF on the final extraction is under
  ``eco(hold_guard)``, 3 ps.

2 Run
=====

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was run once on a clean
clone of commit 958aeb9, with an empty build folder, and was not
restarted. It took 1 h 44 min (15:29:51 to 17:13:49 UTC on 2026-12-22), on
the machine as restarted that day, which ran the tools about twice as fast
as before (run record CI on a Clean Clone, section 7). A clean clone running
``bash .ci/run`` shared the machine for the first 7 minutes, and the four
probes of section 3, at one thread each, for 5 minutes at the start of the
ECO stage.

The verdict was SIGNOFF PASS, with 28 checks passed and nothing pending.
The project's own checks and the stage margin check passed, so ``make
signoff`` ended with exit status 0. The stage figures are listed below.
Setup is at SS, hold at FF, in ps.

============== ======== ========== ========== ======== ========== ==============
Stage          Cells    Area (um2) Setup WNS  TNS      Hold WNS   Parasitics
============== ======== ========== ========== ======== ========== ==============
repair         63,584   9,602.1    +58.7      0        -14.1      placement
detail         63,584   9,602.1    +56.1      0        -14.2      placement
clock tree     70,615   10,275.5   +2.2       0        +9.9       placement
global route   70,654   10,283.4   -2.0       -2.0     -1.1       global route
detailed route 70,654   10,283.4   -0.2       -0.2     -3.8       extracted
ECO            71,073   10,317.1   +24.0      0        +9.4       extracted
============== ======== ========== ========== ======== ========== ==============

Every stage up to global routing gave the same cells, area and slacks as
the closing run of commit 9c71d77, at the same thread count. The detailed
router reached 0 violations at its seventh iteration (17,160, 2,244, 1,408,
29, 2, 2, 0) in 11 min 42 s, with 790,224 um of wire. The routed block's
figures come from the ECO session's report before its repair. On the
extraction it read -0.2 ps of setup at SS, against -4.5 ps in the run of
commit 9c71d77, whose ECO session read the constraints before the
extraction, so the two figures count the port paths from different
reference registers. Hold read -4.0 ps at SS and -3.8 ps at FF, the worst
at SS on an input path into ``u_ring.u_ring_reset.rst_n_q``.

The stage margin check passed:

.. code-block:: text

   stage      before    after     next    loss  margin  result
   repair     -346.4     58.7     -5.0    63.7   130.0  PASS
   cts          -5.0      2.2     -2.0     4.2    40.0  PASS
   groute       -2.0     -2.0     -0.2    -1.8    90.0  PASS
   routed       -0.2                             -80.0  PASS

3 Reference Register of the Port Budgets
========================================

``scripts/reference_pin.tcl``, a probe and not a check, opens a routed
database and its extraction with the constraints in func mode, in either
order and with SS and FF loaded or FF alone, and prints the register that
each clock's port budgets count from and the worst hold paths from the
inputs at FF. It was run four times on this run's routed block
(``12_route.odb`` and ``12_route.spef``), at one thread each. The
arrival is the reference register's clock arrival at FF, in ps.

=============== ======== ================================================== ======== =============== ===============
Order           Corners  Reference register of ``clk``                      Arrival  Worst west      Input hold into
                                                                                     input hold, FF  ``rst_n_q``, FF
=============== ======== ================================================== ======== =============== ===============
constraints     SS, FF   ``u_write_path.u_port1.stage_addr_q[0]``           203.72   +13.22          -1.43
first (ECO
before 958aeb9)
constraints     FF       ``u_write_path.u_port0.u_expander.base_q[10]``     192.52   +2.02           -1.43
first
extraction      SS, FF   ``u_write_path.u_port0.u_commit.head_data_q[163]`` 189.31   -1.19           -3.77
first (ECO
since 958aeb9)
extraction      FF       ``g_bank[3].u_bank.main_capture[182]``             189.46   -1.04           -4.03
first (as
sign-off)
=============== ======== ================================================== ======== =============== ===============

The worst endpoint of a west input was
``u_write_path.u_port0.u_buffer.skid_addr_q[6]`` in each case; from
``wb0_addr[0]`` the hold slack was +23.26, +12.07, +8.85 and +9.01 ps in the
order of the table. Read before the extraction, the constraints took a
register whose clock arrives 14.3 ps after the one that sign-off's order
takes, and the ECO saw every input path with that much more hold. With the
extraction first, the two-corner session of the ECO and the one-corner
session of sign-off differed by 0.15 ps at the reference, and on the hold
of these paths. The input into the ring's reset register
``u_ring.u_ring_reset.rst_n_q`` counts from a ``clk_ring`` register, and
read -1.43 ps with the constraints first and -4.03 ps as sign-off reads
it.

4 ECO Stage
===========

The stage repaired 48 slew violations with 57 buffers and one resize, then
setup with 1,384 Vt swaps (1,310 endpoints under its 80 ps margin, against
923 swaps in the run of commit 9c71d77), and then hold with 331 buffers for
309 endpoints; its repair started at -4.0 ps on ``rst_n_q`` and ended at
+10.0 ps. The router stopped once with DRT-1231 on
``g_bank[1].u_bank.main_wdata_q[143]_reg/SE``, as in the run of commit
9c71d77; one round gave that flop's five nets new routes, and the router
reached 0 violations at its seventh iteration (17,450, 2,226, 1,499, 36, 1,
1, 0). Its marker report is empty.

On the final extraction hold read +3.4 ps at SS and -6.0 ps at FF, so one
hold round ran. It inserted 31 buffers, needed no pin access round, routed
them to 0 violations at the fourth iteration (285, 20, 9, 0), and ended at
+22.8 ps of hold at SS and +9.4 ps at FF, with setup at +24.0 ps at SS.
The stage took 37 minutes with the routed block's extraction before it. The block has 71,073 cells,
3,740 of them SLVT (5.3%), and 790,504 um of wire.

5 Sign-off Run
==============

Every check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 484 s
   PASS  electrical   13 of 13 items passed, 483 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  clocks       16 of 16 items passed, 1141 s
   PASS  routing      6 of 6 items passed, 1343 s
   SIGNOFF PASS amethyst_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup passed with +23.3 ps at SS (``wb1_valid`` to the enable of port 1's
head clock gate), +140.3 ps at TT and +204.5 ps at FF; hold with +22.8 ps
at SS, +15.9 ps at TT and +9.4 ps at FF. The worst hold path at FF,
``head_data_q[103]`` to ``g_lane[3].lane_q[7]`` of port 1, is the one that
the ECO's final report gives at the same +9.4 ps. The static IR drop was
2.85% (20.0 mV) on VSS and 2.16% on VDD, at bank 3's side macro, with 12
pin shapes on M9 for each net. Power at TT on the workload was 101.5 mW (an
estimate). The worst slew was 293.9 ps at SS, the worst clock pin slew
47.4 ps at TT, and the port-register skew 21.6 ps at SS, 15.3 ps at TT and
12.7 ps at FF. The DRC deck ran on 77 of the die's 384 windows. The run
wrote runs/signoff.csv.

6 Own Checks
============

The floorplan and scan check (8 chains of 1,629 to 1,630 flops), the SLVT
share (3.32% of the detailed placement's cells), the X check and the scan
flush of all 8 chains (13,038 flops) passed. The clock report gave a
port-register skew of 43.3 ps at SS, 30.4 ps at TT and 25.9 ps at FF on
the late rising arrival with the SDC's derates, and insertion delays from
339.9 to 383.2 ps at SS at the port registers. The layer RC check passed on
every layer:

.. code-block:: text

   M2      24017   105104.6    29.72    29.72  0.0%    -0.0  0.1606  0.1587  0.9%    +1.2  PASS
   M3      26140   245273.0    31.29    31.29  0.0%    +0.0  0.1662  0.1644  0.3%    +1.1  PASS
   M4      15661   151598.7    18.03    18.03  0.0%    -0.0  0.1880  0.1879  0.3%    +0.1  PASS
   M5       5653   135517.2    19.00    19.00  0.0%    +0.0  0.1863  0.1857  0.2%    +0.3  PASS
   M6       3304    75495.1    11.89    11.88  0.0%    +0.0  0.1602  0.1579  0.5%    +1.5  PASS
   M7       1772    64022.9    12.52    12.52  0.0%    -0.0  0.2007  0.2031  0.3%    -1.1  PASS

The routed block is pictured in ``flow_closing_958aeb9.png``.

7 Hand-off Views and Release Bars
=================================

``make handoff handoff-read THREADS=2`` was then run on the same build. It
wrote ten views and their list. Read back into OpenROAD, the abstract had
27 signal pin shapes on M5, 1,622 on M4 and 12 each for VDD and VSS on M9,
and obstructions on M1 to M8; the SS and FF models each had the LEF's 1,651
pins. Timed alone in OpenSTA, the sign-off netlist with its SPEF and the
func SDC gave setup +23.6 ps and hold +22.8 ps at SS, and setup +204.6 ps
and hold +9.4 ps at FF, within 0.3 ps of sign-off. The timing models are
written one corner to a session (``flow/views.tcl``), and their figures
differ by corner: the first clock-to-output entry of ``op2_valid`` is 479.7
ps at SS, 354.1 ps at TT and 281.8 ps at FF.

``signoff run signoff/amethyst_vrf.toml --release -j 12`` was run on the
same build in the same clone, into a folder of its own, with the
runs/signoff.csv that the closing run had written. It took 22 minutes and
gave SIGNOFF PASS under the release bars:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1323 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amethyst_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The repository's runs/signoff.csv is now this run's; release 1.0's is the
one at commit f50c4bc (tag ``v1.0``).

8 Misses and Weaknesses
=======================

Every limit that sign-off judges was met, and no check is pending. The
following stay open and are written down:

- Hold at FF ends at +9.4 ps, within the 10 ps that the ECO's repair aims
  at; the hold guard of 3 ps is the margin left for the difference between
  a two-corner and a one-corner session, measured at 0.15 ps here.
- The ECO's hold rounds keep the reference register chosen on the routed
  stage's extraction and do not choose it again on their own final
  extraction.
- The routed and global-route stages read the constraints before any
  parasitics, so their reports and repairs time the port paths from a
  reference register chosen without wires.
- Sign-off's DRC deck ran on 77 of the 384 windows of the die; the others
  were not drawn.
- Timing, power and IR figures rest on the macros' typical-only views and
  the specification's macro power, so they are estimates.
- The block at this commit has 24 M9 straps; the integration notes give
  release 1.0's block, with 22.
