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
exactly in both runs, so the flow repeats at a fixed thread count.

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

3 Not checked
=============

Global placement takes most of the run, which is about 30 minutes against an
aim of 20. The lock check is not applicable outside the project's own
workspace.
