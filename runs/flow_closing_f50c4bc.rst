.. ============================================================================
.. flow_closing_f50c4bc.rst
.. Whole make signoff of commit f50c4bc on an empty build folder, and the
.. release run on its build
.. ============================================================================

=====================================================
Run Record: Closing and Release Run of Commit f50c4bc
=====================================================

1 Run
=====

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was run once on a clean
clone of commit f50c4bc, in the project's workspace, with an empty build
folder, and was not restarted. It took 3 h 32 min (16:31 to 20:03). It is the
first whole run with the clock gate move of commit bc48f8a in the repair
stage, and its signoff/pending file is empty. Against the run of commit
a1cb6a4 the tree differs only in that move, in the records, and in the
pending file. For the first hour a clean clone ran ``bash .ci/run`` beside
it, and later a second CI clone, a detailed route trial at three threads and
the release trial of section 7 shared the machine.

The verdict was SIGNOFF PASS, and the project's own checks and the stage
margin check passed, so ``make signoff`` ended with exit status 0. The stage
figures are listed below. Setup is at SS, hold at FF, in ps; TNS in ps.

============== ======== ========== ========== ======== ========== ==============
Stage          Cells    Area (um2) Setup WNS  TNS      Hold WNS   Parasitics
============== ======== ========== ========== ======== ========== ==============
repair         64,235   9,807.7    +55.0      0        -14.0      placement
detail         64,235   9,807.7    +45.8      0        -14.2      placement
clock tree     70,975   10,464.9   -19.8      -21.7    +9.8       placement
global route   71,114   10,494.4   -16.2      -34.3    +2.3       global route
detailed route 71,114   10,494.4   -12.7      -124.8   +3.2       extracted
ECO            71,436   10,519.1   +19.3      0        +7.9       extracted
============== ======== ========== ========== ======== ========== ==============

The repair stage moved the 80 clock gates to their registers (at most 161.5
um) and repaired from -172.2 to +55.0 ps, the same figures as the trial on
a1cb6a4's chained placement (run record Stage Margins as Targets, section
4). The worst path from the clock tree to the detailed route was the one
from ``wb1_valid`` to the enable of write port 1's head gate. Global routing
had no overflow. Its electrical repair inserted 139 buffers in 75 nets and
sized 28 cells.

2 Detailed Route
================

The router reached 0 violations at its tenth iteration (16,291, 2,125,
1,417, 39, 8, 7, 7, 1, 1, 0) in 30 min 20 s with twelve threads. The wire is
779,110 um (M2 114,281, M3 247,558, M4 147,101, M5 137,500, M6 74,162, M7
58,505). On the extraction setup missed by 12.7 ps at SS (TNS -124.8 ps),
within the ECO's 80 ps budget, and hold passed by 3.2 ps at FF.

3 ECO Stage
===========

Electrical repair on the extraction found 50 slew violations and inserted
63 buffers in 49 nets, sizing 1 cell. Setup repair swapped the Vt of 957
cells (-10.0 to +17.4 ps on the extraction it read), and hold repair
inserted 259 buffers for 255 endpoints, to +10.0 ps. The stage took 64
minutes. Its router stopped once at its third iteration on a pin without
access point, and the pin access round of commit a1cb6a4 ran for the first
time:

.. code-block:: text

   eco: 322 new cells, 1 cells sized up
   [INFO DRT-0199]   Number of violations = 7287.
   [INFO DRT-0199]   Number of violations = 355.
   [ERROR DRT-1231] Pin op2_data\[112\]_reg/SE does not have access point
   eco: round 1, the router found no access point on: {op2_data\[112\]_reg/SE}
   eco: net clknet_leaf_8_u_crossbar.g_output\[2\].u_output_gate.gated_clk on op2_data\[112\]_reg/SE routed again
   ...
   [INFO DRT-0199]   Number of violations = 16588.
   [INFO DRT-0199]   Number of violations = 2356.
   [INFO DRT-0199]   Number of violations = 1519.
   [INFO DRT-0199]   Number of violations = 266.
   [INFO DRT-0199]   Number of violations = 221.
   ...                                              (221 to the 64th iteration)
   eco: 1 rounds of pin access repair

The five nets on the flop were given new global routes and the router ran
again. It ended with 221 markers in its report (13_eco.drc.rpt): 90
Lef58EolKeepOut, 67 Short, 22 Lef58CutSpacingTable, 15 Metal Spacing, 13
Lef58SpacingEndOfLine and 14 Recheck, spread over the whole die rather than
around the flop at (148.6, 99.9) um. From its sixth iteration on, each
iteration took less than a second and changed nothing. Sign-off's routing
check on the written database found 0 opens, 0 shorts and 0 rule violations
(section 4), and its DRC deck found no judged marker.

A new router call on the written database (``detailed_route`` with the
flow's settings, three threads, in a folder of its own) reported 0
violations from the start of its first iteration to its end, 32 minutes
with pin access. The router's 221 markers are therefore taken as left from
the stopped call rather than as faults in the wires, but the report was not
traced further. A clean-up stage that makes such a new call was written and
then taken out again (commits 261d403 and 3b42335), since sign-off passed
without it and no whole run has used it.

The final extraction gave setup +19.3 ps at SS and hold +7.9 ps at FF in
the flow's own report; 71,436 cells, 2,982 of them SLVT (4.2%).

4 Sign-off Run
==============

The verdict was SIGNOFF PASS, with 28 checks passed and the lock check
comparing the project with the specification's lock:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  routing      6 of 6 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1101 s
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1119 s
   PASS  sdc          21 of 21 items passed, 1681 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amethyst_vrf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check is listed below.

=============================================== ==================================================
Check                                           Result
=============================================== ==================================================
lock                                            pass: the project's copy equals the lock
size, structure, design, coverage, bench,       pass (coverage 100% of lines and branches,
mutants, gatesim, goals                         gatesim 24 of 24, die area 37,262 um2 against
                                                37,263)
crossings, grid, equiv, placement, macros,      pass
parasitics, corners, lvs, rtl, exceptions,
constrained, sdc
slack                                           pass in every mode and corner: setup +11.4 ps
                                                at SS, hold +7.9 ps at FF
routing                                         pass: 0 opens, shorts or rule violations
ir                                              pass: 2.85% (20.0 mV) on VSS, 2.16% (15.1 mV)
                                                on VDD, at the side macro of bank 1
clocks                                          pass: clock pin slew 43.5 ps at TT, port-register
                                                skew 26.4 ps at SS (limit 46.85)
electrical                                      pass: worst transition 289 ps at SS
                                                (``place7373/A``, limit 320), worst load 15.7 fF
power                                           pass, 102.1 mW at TT on the workload (estimate)
drc                                             pass: no judged marker on the 77 windows drawn
record                                          N/A, 17 figures written to runs/signoff.csv
frozen, antenna, rebuilt, levels, faults        N/A
=============================================== ==================================================

The worst paths are listed below.

============== ========= ====================================================================
Item           Slack     Path
============== ========= ====================================================================
setup func SS  +11.4 ps  ``wb1_valid`` to port 1's head gate enable
hold func SS   +25.1 ps  ``u_write_path.u_port1.u_buffer.head_data_q[155]`` to ``[179]``'s
                         scan input
hold func FF   +7.9 ps   ``u_write_path.u_port1.u_commit.head_data_q[165]`` to ``[131]``'s
                         scan input
============== ========= ====================================================================

Sign-off's setup at SS is 7.9 ps under the flow's +19.3 ps on the same
path. In the run of commit a1cb6a4 the two agreed within 0.2 ps; the
difference was not traced.

5 Own Checks
============

The floorplan and scan check, the SLVT share check (2.84% at detailed
placement), the four-state check and the scan flush (8 chains, 13,038
flops, on the ECO's netlist) pass. The layer RC check passes on every
layer, M4 capacitance +1.3% and M7 +2.1%. The clock report gives worst clock
pin slews of 56.3, 43.5 and 38.6 ps at SS, TT and FF, a register skew of
67.2 ps at SS (54.3 in the run of commit a1cb6a4, the gates now sitting
among their registers), and utilization of 31.9% at the start and 42.4% at
the end. The stage margin check passes at every stage:

.. code-block:: text

   stage      before    after     next    loss  margin  result
   repair     -172.2     55.0    -23.6    78.6   130.0  PASS
   cts         -23.6    -19.8    -16.2    -3.6    40.0  PASS
   groute      -16.2    -16.2    -12.7    -3.5    90.0  PASS
   routed      -12.7                             -80.0  PASS
   stage_margins: PASS

6 Hand-off Views
================

``make handoff-read`` and ``make integration-tables RUN='commit f50c4bc'``
were run in the clone on this run's views and final database. The pin,
supply and scan tables came out as in the run of commit a1cb6a4 apart from
the run they name. The OpenSTA read of the netlist with its SPEF and func
SDC gave setup +12.0 ps and hold +25.1 ps at SS, and setup +195.4 ps and
hold +7.9 ps at FF, against sign-off's +11.4, +25.1, +194.5 and +7.9 ps. In
a parent without a clock tree the models ask for up to 249.4 ps of hold at
SS (``rd3_addr[5]``) and 159.6 ps at FF (``wb0_data[206]``) at the west
inputs, and 105.1 ps at SS at ``scan_in[0]``.

7 Release Run
=============

``signoff run signoff/amethyst_vrf.toml --release -j 12`` was run on the
same build in the same clone, into a folder of its own, with the
runs/signoff.csv that the closing run had written. It took 38 minutes and
gave SIGNOFF PASS under the release bars, with the record check comparing
the figures with that file:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  sdc          21 of 21 items passed, 2236 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS amethyst_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run with no check left out. Commit
f50c4bc is release 1.0.

A trial of the release bars on the build of commit a1cb6a4, with its
pending file removed, three threads, outside the workspace, gave SIGNOFF
PASS (28 passed) in 81 minutes.

8 Misses and Weaknesses
=======================

Every limit that sign-off judges was met, and no check is pending. The
following stay open and are written down:

- The ECO router's report lists 221 markers that sign-off's routing and DRC
  checks and a new router call did not find (section 3). Their cause was
  not traced.
- Sign-off's DRC deck ran on 77 of the 384 windows of the die; the others
  were not drawn.
- Timing, power and IR figures rest on the macros' typical-only views and
  the specification's macro power, so they are estimates.
