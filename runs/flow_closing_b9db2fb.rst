.. ============================================================================
.. flow_closing_b9db2fb.rst
.. Whole make signoff of commit b9db2fb, with the scan enable tree
.. ============================================================================

=========================================
Run Record: Closing Run of Commit b9db2fb
=========================================

1 Run
=====

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was run once on a clean
clone of commit b9db2fb, in the project's workspace, with an empty build
folder, and was not restarted. It took 2 h 54 min (23:15 to 02:09). Against
release 1.0 (commit f50c4bc) the flow differs only in global placement,
which first builds a buffer tree on ``scan_en`` of 20-load groups from the
initial placement (doc/flow.rst section 1). Clean clones ran ``bash
.ci/run`` beside it for its first 13 minutes and its last 6.

The verdict was SIGNOFF FAIL, with 27 checks passed and one failed: the
static IR drop on VSS. The project's own layer RC check failed as well, and
the stage margin check passed, so ``make signoff`` ended with exit status 2.
The stage figures are listed below. Setup is at SS, hold at FF, in ps.

============== ======== ========== ========== ======== ========== ==============
Stage          Cells    Area (um2) Setup WNS  TNS      Hold WNS   Parasitics
============== ======== ========== ========== ======== ========== ==============
repair         63,494   9,596.5    +69.4      0        -14.1      placement
detail         63,494   9,596.5    +69.2      0        -14.2      placement
clock tree     70,563   10,278.4   +39.2      0        +9.6       placement
global route   70,594   10,285.0   +9.0       0        +1.7       global route
detailed route 70,594   10,285.0   -16.1      -34.2    -14.2      extracted
ECO            70,929   10,311.9   +18.3      0        +8.7       extracted
============== ======== ========== ========== ======== ========== ==============

Global placement took 5 min 17 s at twelve threads (16:12 in CI and 18:29 in
the run of f50c4bc). Placement repaired from -170.5 to +69.4 ps, exactly as
the trial on f50c4bc's power-grid database had at seven threads. Through
global routing every stage ended ahead of the run of f50c4bc (+55.0, +45.8,
-19.8 and -16.2 ps there), the routed block 3.4 ps behind it (-12.7 ps) and
the ECO 1.0 ps behind it (+19.3 ps). The stage margin check passed:

.. code-block:: text

   stage      before    after     next    loss  margin  result
   repair     -170.5     69.4     18.4    51.0   130.0  PASS
   cts          18.4     39.2      9.0    30.2    40.0  PASS
   groute        9.0      9.0    -16.1    25.1    90.0  PASS
   routed      -16.1                             -80.0  PASS

The detailed router reached 0 violations at its fifth iteration (16,196,
1,987, 1,328, 11, 0) in 25 min 43 s, with 791,429 um of wire. The ECO stage
inserted 56 buffers for 44 slew violations, swapped the Vt of 714 cells and
inserted 279 hold buffers for 219 endpoints. Its router reached 0 violations
at its fifth iteration (6,844, 327, 202, 6, 0) with no stop, so no pin
access round ran, and the stage took 42 minutes with its extraction,
against 65 in the run of f50c4bc.

2 Sign-off Run
==============

Every check but ``ir`` passed. Slack passed in every mode and corner (setup
+18.3 ps at SS, hold +9.8 ps at FF), and so did routing (0 opens, shorts and
violations), DRC on the windows drawn, the clocks (clock pin slew 50.6 ps at
TT, port-register skew 27.0 ps), electrical limits and power (101.7 mW at TT
on the workload, an estimate). The IR check failed on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1348 s
           fail drop/VSS: 3.416 % (at most 3), 23.9 mV at clkbuf_macro_1_side (69.174, 152.28)
   SIGNOFF FAIL amethyst_vrf (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

VDD dropped 2.60% (18.2 mV), against 2.16% in the run of f50c4bc. In that
run the worst VSS drop, 2.85% (19.95 mV), lay at the four side macros, and
the macro clock buffer of bank 2's side macro, at the same x, had 18.5 mV.
The check's voltage map of this run was read around (69.174, 152.28), 4 um
across and 2.5 um up and down. The macro's clock buffer (BUFx12, 32.4 uW) is
the last cell of its row before the side macro's halo, and three clock-tree
buffers of write port 0 now sit on the same row within 4 um of it (8.6, 4.5
and 4.4 uW). In the run of f50c4bc the same spot held that buffer alone, at
16.2 mV. The cells in the window draw 98.6 uW against 70.7 uW there, so
more current flows along that row's rails to its end beside the macro.
In the power-grid database the row has VSS vias near it at x = 57.9, 60.7
and 73.1 um. The nearest VSS stripe on M9 west of the buffer is the pair at
the channel's middle (x 57.1 to 58.7 um), about 10.5 um away, and the next
one east (x 72.3 to 73.9 um) lies over the side macro. Which of those vias
reach the rows was not traced.

3 Layer RC Check
================

The project's layer RC check failed on M2, whose fitted capacitance came out
5.2% above the pre-route table with a standard error of 0.9%, so the fit
cannot tell it from the 5% limit:

.. code-block:: text

   M2      24312   105169.4    29.72    29.72  0.0%    -0.0  0.1525  0.1608  0.9%    -5.2  UNDECIDED
   layer_rc: FAIL M2 is within the fit's error of the limit (R -0.0 +-0.0%, C -5.2 +-0.9%)

M3 to M7 passed within 2.6%. The same check passed on the run of f50c4bc, so
the M2 fit moves with the routing by more than its standard error suggests.
This was not traced further.

4 Outcome
=========

The scan enable tree cut global placement by about 11 minutes and improved
setup at every stage, but its block is not signed off: the IR drop at the
row end beside bank 1's side macro misses the limit by 0.42 points, and the
M2 correlation is undecided. The tree was taken out again (commit baec5b9),
so the flow places the block as release 1.0 did. Keeping clock-tree buffers
off the row ends beside the macros' clock buffers, or feeding those rows
from a stack near the halo, would be the next step before the tree is tried
again. The run's signoff.csv was not taken into the repository, which keeps
the release run's.
