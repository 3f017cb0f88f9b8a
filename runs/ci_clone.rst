.. ============================================================================
.. ci_clone.rst
.. CI flow on a clean clone
.. ============================================================================

===============================
Run Record: CI on a Clean Clone
===============================

1 Result
========

``bash .ci/run`` was run twice on this machine, at eight threads, with an
empty home folder and other work beside it: first on a copy of the working
tree before the flow was committed, then on a clean clone of commit
``a5d9f61``. The second run passed every step in 31 minutes. Synthesis to
detailed placement reproduced the figures of run record Placement at SS
exactly in both runs, so the flow repeats at a fixed thread count through
detailed placement. Later stages can part between builds (run record Flow
Repeatability at 12 Threads).

The stage times of the first run are listed below.

=============================== ========
Step                            Minutes
=============================== ========
lock, design, bench, coverage,  7
mutants
synthesis                       6
floorplan, scan swap, taps      1
power grid                      3
global placement                13
chains, repair, detail          3
checks and early sign-off       4
=============================== ========

The floorplan check passed every item, including eight chains of 1,645 and
1,646 flops. On the netlist of the first run the scan flush check shifted its
pattern through all eight chains with no mismatch:

.. code-block:: text

   scan_flush: 6728 shift cycles, build 100 s, run 0.1 s
   scan_flush: PASS 8 chains, 13162 flops flushed

In the first run the early sign-off failed its ``sdc`` check, because the
configuration gave no budget to the reset and scan ports in func and to any
port in shift. The committed configuration has those four entries, and the
clean clone's run gave:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 139 s
   PASS  constrained  19 of 19 items passed, 140 s
   PASS  sdc          21 of 21 items passed, 142 s
   xcheck: PASS 17 control outputs known at every edge from core edge 3 (7.4 s)
   verify-faults: xcheck fails without the operand valid reset
   verify-faults: scan_flush fails with two scan inputs of chain 3 swapped
   check-cases: both checks fail on their bad cases

2 Run of commit 7923e74
=======================

A clean clone of commit 7923e74 with an empty home folder ran ``bash .ci/run``
to ``CI EXIT 0`` in 47 minutes, sharing the machine with a detailed route.
The run before it, of commit becc4a5, failed: the floorplan check followed
only the first buffer on a flop's output net and lost two chains that scan
grouping by clock gate had made harder to trace. Commit 08a20bd fixed the
check. The lines of the passing run are these:

.. code-block:: text

   PASS  chains       8 chains of 1630 1630 1629 1630 1630 1630 1629 1630 flops, spread 0.1%
   PASS  sdc          21 of 21 items passed, 182 s
   xcheck: PASS 17 control outputs known at every edge from core edge 3 (7.0 s)
   scan_flush: PASS 8 chains, 13038 flops flushed
   bench-faults: R17 fails when a ring_update on a busy update handshake is ignored
   check-cases: both checks fail on their bad cases

The clean clone of commit e11772b, which adds the SLVT fillers and stamps
the fitted layer RC table into the set-up, passed as well, in 34 minutes
with the machine to itself.

3 Parts Side by Side
====================

Clean clones of commit 609b865 and of commit dea54a4 ran ``bash .ci/run``
with an empty home folder, one after the other on this machine, and both
ended with exit status 0. Other flows, routes and sign-off runs shared the
15 cores throughout. The one-minute load averaged 10.9 (at most 19.0) in the
first run and 12.0 (at most 19.0) in the second.

In commit 609b865 each part of ``make ci`` waited for the one before it, and
the floorplan and SLVT bad cases ran twice. Commit dea54a4 starts the
function checks at six threads, the bench runs with the four-state check and
their bad inputs, and the flow at eight threads together under ``make -j 4``.
Once the block is placed, the early sign-off, both scan flushes, and the
floorplan and SLVT checks with their bad cases run together. Every tool
keeps its own thread count, and the placed netlists of the two runs are
identical, with the figures of the sign-off run's placement:

.. code-block:: text

   cells 64104, SLVT 91, cell area 9782.3 um2, core 32336.8 um2
   ss  setup wns     -1.0 ps  tns       -2.7 ps  hold wns      9.9 ps
   ff  setup wns    265.0 ps  tns        0.0 ps  hold wns    -14.3 ps

Step times are given in minutes and seconds. In the second run the first two
steps ran beside synthesis and the floorplan stages, so they do not add to
the whole run.

========================================== ========= =========
Step                                       609b865   dea54a4
========================================== ========= =========
lock, design, bench, coverage, mutants     4:43      5:33
bench runs, four-state check, bad inputs   7:34      8:11
technology set-up                          0:20      0:30
synthesis                                  1:58      5:13
floorplan, scan swap, taps                 1:17      2:22
power grid                                 2:21      2:12
global placement                           22:13     19:31
chains, repair, detail                     4:50      3:57
early sign-off, scan flush, placed checks  7:13      2:31
whole run                                  52:31     36:17
========================================== ========= =========

The run took 16 minutes less. Synthesis and the floorplan stages were slower
in the second run because the function checks and the bench builds ran
beside them, but both parts had ended before global placement began. The
early sign-off is now the longest of the checks on the placed block:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 147 s
   scan_flush: 6664 shift cycles, build 124 s, run 0.1 s
   scan_flush: PASS 8 chains, 13038 flops flushed
   verify-faults: scan_flush fails with two scan inputs of chain 3 swapped
   check-cases: each check fails on its bad cases

Global placement holds most of what is left. Its first timing-driven pass
repairs the netlist while the cells are still spread at an overflow of 0.63,
and that repair runs on one core whatever the thread count. Three stack
samples of the running stage were all in ``rsz::RepairDesign::repairNet``
under ``gpl::TimingBase::executeTimingDriven``, and the stage used one core for
about 16 of its 22 minutes in the first run.

4 Not checked
=============

The aim of 20 minutes is not met. Synthesis through detailed placement takes
about 33 minutes under this load, 20 to 22 of them in global placement. A
placement of the same power-grid database without ``-timing_driven`` (four
threads, on the build of commit 609b865) took 82 s, so a lighter placement
for CI alone would bring the run near 15 minutes. CI would then no longer
place the block as ``make signoff`` does nor repeat its placement figures,
so the flow was left as it is.

CI holds no bad input of its own for an unconstrained endpoint, an unmatched
constraint or an unconnected supply. The early sign-off judges the first two
on the placed block. The lock check is not applicable outside the project's
own workspace.

5 Later Clones
==============

Two later clean clones with an empty home folder passed, each beside other
runs on the machine, as listed below.

========= ========= ==================================================
Commit    Minutes   Beside it
========= ========= ==================================================
6d0dac6   46        the closing sign-off run at twelve threads
3837398   38.5      an ECO trial at three threads, for half the run
a1cb6a4   38        the closing sign-off run at twelve threads
5fc2bf5   55        a sign-off run at twelve threads and a detailed
                    route at four and then six threads
========= ========= ==================================================

The clone of commit 5fc2bf5 is the first with the clock gate move in the
repair stage. Its detailed placement came out as in the trial of that move
on the closing run's chained placement (64,235 cells, setup +45.8 ps at SS),
which was made at four threads against CI's eight.

6 Job Servers Apart
===================

In the clean clone of commit 6fb4f73 (39 minutes, beside the closing run of
commit f50c4bc at twelve threads) the technology set-up, the flow's first
step, ended 5 min 42 s after the start, against 16 s in the later run. All
three parts of ``make ci`` shared one job server of four slots, and the
set-up started only once the bench's Verilator build had ended (its folder
at 16:35:55, the set-up's LEF at 16:36:08), which points at the bench's
sub-make holding the free slots. Commit d92cd64 gives the bench part and the flow part each
a job server of their own (``-j 2`` and ``-j 4``; make warns that ``-j`` is
forced in a sub-make). In its clean clone the set-up ended 16 s after the
start.

Step times are given in minutes and seconds from the start of
``bash .ci/run``. The first two runs shared the machine with the closing
run of commit f50c4bc: the first with its synthesis to global routing, the
second with its global and detailed routing at twelve threads. The clean
clone of commit 12dd2cb, which holds the same recipe, ran with the machine
to itself (one-minute load at most 3.7).

========================================== ========= ========= =========
Step                                       6fb4f73   d92cd64   12dd2cb
========================================== ========= ========= =========
technology set-up ends                     5:42      0:16      0:14
synthesis to power grid                    4:35      9:34      4:01
global placement                           17:15     20:34     16:12
chains, repair, detail                     8:21      10:28     7:45
early sign-off and placed checks           3:14      3:57      2:24
whole run                                  39:07     44:49     30:36
========================================== ========= ========= =========

The second run started the flow five minutes earlier but took 45 minutes,
since the router beside it held twelve cores for most of its placement,
against the lighter stages that the first run met. Alone, the run took 30
min 36 s, and its flow never waited for a job slot: the function checks and
the bench part had ended before global placement did. The 20-minute aim is
not met. Global placement alone takes 16 minutes, and its log shows where:
the first of its two timing-driven passes, at an overflow of 0.632, repairs
the spread netlist (1,416 buffers in 337 nets) and then rebuffers it pin by
pin over 57,305 pins, on one core whatever the thread count. Repair and
detailed placement take another 8 minutes. Neither can be shortened in CI
alone without CI placing the block differently from ``make signoff``.

A trial placed the power-grid database of the closing run of commit f50c4bc
with a single timing-driven pass at an overflow of 0.29 instead of the two
passes (``-timing_driven_net_reweight_overflow {29}``, four threads, not a
flow change). The stage was stopped after 22 minutes, still in that pass's
repair, which is longer than the whole stage takes in CI. Three stack samples of the
running tool taken with gdb in that pass were all in the same calls:

.. code-block:: text

   pdr::primDijkstra
   stt::SteinerTreeBuilder::makeSteinerTree
   est::EstimateParasitics::estimateWireParasiticSteiner
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet
   rsz::RepairDesign::repairDriver
   rsz::Resizer::findResizeSlacks
   gpl::TimingBase::executeTimingDriven

So the time goes into building Steiner trees while nets are repaired,
which the spread of the cells alone does not explain. Which nets they are
was not found; nets with thousands of loads, such as the scan enable and
the resets, are the likely ones, and buffering them before global placement
is the next thing to try. Any such change alters the placement and needs a
whole run of its own.


7 Scan Enable Tree and the Chain Stage
======================================

Placement trials on the power-grid database of the closing run of commit
f50c4bc (seven threads, two or three trials side by side) found where the
first timing-driven pass spends its time. With repair's debug output on, the
nets went by at about 500 a second except the outputs of flops, and 256 of
the write commit head's data flops took 3 to 6 s each. A flop resized there
changes a load of ``scan_en``, which then still reached all 13,038 scan flops
as one net, and each change rebuilt that net's Steiner tree and its delay:

.. code-block:: text

   pdr::primDijkstra
   stt::SteinerTreeBuilder::makeSteinerTree
   est::EstimateParasitics::makeSteinerTree
   est::EstimateParasitics::estimateWireParasiticSteiner
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

With ``set_dont_touch`` on ``scan_en`` the first pass's repair still took 11
min 49 s. A trial with ``set_case_analysis 0`` on the port was stopped 3
minutes into that pass, and both gdb samples taken in it were still in
Steiner tree building under ``updateParasitics``. The trials of the stage
are listed below, with the time from the start of the stage's session and
from the first timing-driven pass to the end of its repair.

=================================== ============ ================ ===========
Trial                               Stage        First repair     Setup after
                                                                  repair, SS
=================================== ============ ================ ===========
flow as released                    15:48        11:56            +55.0 ps
``set_dont_touch`` on ``scan_en``   15:41        11:49            not run
``set_case_analysis 0``             stopped      stopped at 3:05  not run
tree of 12- and 13-load groups      5:12         1:18             +72.9 ps
tree of 20-load groups (committed)  6:16         1:36             +69.4 ps
=================================== ============ ================ ===========

Commit 7b47160 built the tree of 20-load groups before the timing-driven
placer (doc/flow.rst section 1). The closing run of commit b9db2fb placed
and repaired the block with it exactly as the trial did (63,494 cells,
+69.4 ps after repair), but missed the static IR drop limit on VSS (3.416%)
at the row end beside bank 1's side macro (run record Closing Run of Commit
b9db2fb). Commit baec5b9 took the tree out again, so CI's global placement
is again the release's. Commit 5eea58d ends CI's flow after the chain stage:
``flow/legalize.tcl`` legalizes the chained placement without repair, and
the early sign-off and the floorplan check read that database. The scan
flush writes its own netlist from the chain database. Repair, detailed
placement and the SLVT share check, whose SLVT cells come in with repair,
run only in ``make signoff``; the SLVT check's bad case stays in CI.

The clean clone of commit 5eea58d failed. The placer had named each tree
buffer like its output net, and Verilator rejected the chained netlist in the
scan flush's build:

.. code-block:: text

   %Error: build/verify/scan_flush/7_chains.v:261892:20: Unsupported in C:
   Instance has the same name as variable: 'scan_enable_0_01'

Commit b9db2fb named the buffers apart. Its clean clone passed beside the
first quarter hour of that closing run at twelve threads. The clean clone of
commit baec5b9, with the release's placement and CI's stop after the chain
stage, passed as well; the closing run's last six minutes ran beside it,
and a second clone, of commit efcd57d, followed alone.
Step times are given in minutes and seconds from the start of ``bash
.ci/run``, against the clone of commit 12dd2cb, which had the machine to
itself.

========================================== ========= ========= ========= ========= ========= ========= =========
Step                                       12dd2cb   b9db2fb   baec5b9   efcd57d   9c71d77   3d4ceda   958aeb9
========================================== ========= ========= ========= ========= ========= ========= =========
technology set-up ends                     0:14      0:19      0:21      0:22      0:18      0:14      0:12
synthesis to power grid                    4:01      4:38      5:39      6:17      5:04      4:48      2:15
global placement                           16:12     5:08      22:12     22:07     5:48      5:12      2:59
chains, then repair and detail (12dd2cb)   7:45      0:34      0:47      0:40      0:47      0:44      0:20
or legalization
early sign-off and placed checks           2:24      2:33      3:06      2:59      2:49      2:29      1:17
whole run                                  30:36     13:12     32:05     32:25     14:46     13:27     7:03
========================================== ========= ========= ========= ========= ========= ========= =========

The clone of commit efcd57d, which differs from baec5b9 only in documents,
ran with the machine to itself. The stop after the chain stage saves about 7
minutes, but both later clones took 32 minutes. Their global placement logs
equal the one of commit 12dd2cb line for line, yet the stage ran 6 minutes
longer, and synthesis to the power grid 2 minutes longer, so the machine
ran these tools about a third slower than during the clone of commit
12dd2cb. The function checks ended 4 to 6 minutes after the start and the
bench part before global placement did, so the flow remains the longest
part, and global placement its longest step. The 20-minute aim was met
only with the scan enable tree, which was out of the flow at those commits.

Commit 9c71d77 brought the tree back, with two M9 pairs in the bank channel
against the IR drop at its row ends and the layer RC table refitted on the
routed block of commit b9db2fb (doc/flow.rst section 1). Its clean clone
passed in 14 min 46 s beside the first quarter hour of that commit's
closing run at twelve threads, with global placement at 5 min 48 s. Commit
3d4ceda changed only the ECO stage, which CI does not run. Its clean clone
passed in 13 min 27 s beside the ECO stage of a sign-off run at twelve
threads and a three-thread trial of that stage's hold round, with global
placement at 5 min 12 s.

Commit 958aeb9 changed only the ECO stage and the flow's settings for it.
Its clean clone passed in 7 min 3 s, on the machine as restarted on
2026-12-22, beside the first seven minutes of that commit's closing run at
twelve threads (synthesis to detailed placement). The closing run's stages
to the clock tree gave the same cells and slacks as the closing run of
commit 9c71d77 in about half of that run's time (global placement 3 min 9
s against 5 min 30 s), so the machine ran the tools about twice as fast as
before its restart. The step times of this clone are therefore not
comparable with the others, and the CI time of about 14 minutes, measured
on the machine as it was, is the figure that the README gives.

A clean clone of commit a06f507, which differs from 958aeb9 only in
records and documents, passed alone on the restarted machine in 6 min 35
s.

Commit 91067df added the ECO's checks to CI: the patch applied to the
copies, the ECO configuration's lock, design, bench, coverage and mutant
checks after the frozen one's, the counter proof and its four bad inputs,
and the DRC draw summary on its bad input. Its clean clone passed in 9 min
48 s beside the frozen flow of a sign-off run at twelve threads. A clean
clone of commit 84e7aa3, the first candidate for release 1.1, passed in 10
min 20 s beside the frozen ECO stage of its closing run.
A clean clone of commit c27bbab, which adds only records and documents to
84e7aa3, passed alone in 6 min 52 s.

A clean clone of commit 1a966fb, whose ECO is the counter patch, passed in
17 min 40 s beside the placement, repair and clock tree stages of its
closing run at twelve threads.

A clean clone of commit 82dc1c8, which adds only records and documents to
654d0a1, passed alone in 13 min 29 s.

A clean clone of commit 1316204, which adds the four straps over each side
macro and records to 8028854, passed in 16 min 2 s beside the detailed placement, clock tree and
global route stages of the closing run of commit dc4f7bb at twelve threads.

A clean clone of commit 7ac9150, the records of release 1.1's closing run,
passed alone in 14 min 32 s.

A clean clone of commit 87aa3eb, which changes only the patch of the
Interface Description of release 1.1 (section 4.2), passed alone in 17 min
18 s.
