.. ============================================================================
.. stage_margins.rst
.. Stage setup margins as repair targets
.. ============================================================================

====================================
Run Record: Stage Margins as Targets
====================================

1 Miss
======

The flow document gave each stage a setup margin, but the flow repaired to
zero after placement and after the clock tree, and the stage margin check
compared each stage's WNS with the sign-off result after the ECO stage's
2,388 Vt swaps. It therefore passed whatever a stage lost. In the run of
commit 034a432 detailed routing lost 23.8 ps (global route -35.7 ps, routed
and extracted -59.5 ps, no repair between) against the 10 ps that the table
gave it, and the check passed.

2 Cause and fix
===============

Each stage's loss was measured in the runs of commits 1364097, a627133 and
034a432, from its WNS after repair to the next stage's WNS before repair
(flow document, section 3). The margins are the largest losses plus 10 ps,
rounded up to 10 ps, and the clock tree's counts only the run made with the
present global routing. Placement repairs to 130 ps and the clock tree to
40 ps. Global routing repairs no setup, so its 90 ps and the ECO budget of
80 ps are read by the check only (commits 2092e0d, 1018ccb and fdb5757).

Each stage now records its SS setup WNS before and after its repair, and
the check holds each stage's loss to its margin and the routed, extracted
WNS before the ECO to the ECO budget. It no longer reads the sign-off
result. On the figures of 034a432 with the former table it fails:

.. code-block:: text

   stage      before    after     next    loss  margin  result
   repair     -181.6      0.1   -117.3   117.4    60.0  FAIL
   cts        -117.3    -22.3    -35.7    13.4    80.0  PASS
   groute      -35.7    -35.7    -59.5    23.8    10.0  FAIL
   routed      -59.5                             -80.0  PASS
   stage_margins: FAIL loss over margin at repair, groute

On the placement of the new margins, repair after placement went from
-191.7 to +94.0 ps in 14 minutes (2,654 cells resized, 31 buffers, 0.1% of
area), short of its 130 ps target. The clock-tree stage then started at
-124.3 ps, all of it on one endpoint (TNS -133.8 ps), the head gate enable
of write port 1, whose gate takes the clock early. A 120 ps target kept its
repair at work for over 40 minutes. With 40 ps the stage ended at -27.2 ps
on that endpoint alone, with hold +12.4 ps at SS and +9.7 ps at FF.

3 Result
========

The closing run of commit f03aa4e repaired to these margins. Its records
give the table below, and the check fails at placement:

.. code-block:: text

   stage      before    after     next    loss  margin  result
   repair     -184.6     99.9   -161.8   261.7   130.0  FAIL
   cts        -161.8    -21.8    -14.6    -7.2    40.0  PASS
   groute      -14.6     -0.6    -13.9    13.3    90.0  PASS
   routed      -13.9                             -80.0  PASS
   stage_margins: FAIL loss over margin at repair

The 261.7 ps lost between placement and the clock tree sit on clock gate
enables. The worst endpoint before the tree's repair was
``u_crossbar.g_output[2].u_output_gate.u_icg/ENA`` (-161.8 ps), and only
116 endpoints lay under the 40 ps margin there (TNS -282.8 ps). A clock
gate sits near the root of its subtree, so once the tree is built its clock
pin is reached well before the registers' mean arrival, from which the port
budgets count. Placement times every clock pin at the same ideal
arrival and cannot see that loss, whatever its margin. The 130 ps margin
did its part for the rest: the clock-tree stage started with 116 endpoints
under its margin, against 1,491 on the placement of the old flow, and the
routed block before the ECO was at -13.9 ps, against -59.5 ps in the run of
034a432.

The miss stays open. The next step is to give the clock gates' clock pins
their expected early arrival (a negative clock latency at placement), so
that placement repairs the enable paths, or to count that class apart from
the loss.

4 Clock Gates at Placement
==========================

Commit 8cbc17b times each clock gate's CLK pin 150 ps early through
placement, repair and detailed placement (``place(gate_latency)``). The
closing run of commit a1cb6a4 was made with it. Repair went from -170.1 to
+100.9 ps, detailed placement kept +96.3 ps, and the clock tree started at
-100.6 ps, again on a single enable:

.. code-block:: text

   0* | ... | -100.584 | -100.6 | -167.4 | 387 | u_write_path.u_port1.u_buffer.u_head_gate.u_icg/ENA

That is a loss of 201.5 ps against the 130 ps margin. The path from
``wb1_valid`` to that enable was read at SS on the tree's database with the
stage's own timing set-up (clock wires on M5, the constraints read again
with the tree built). The reference register of the port budgets is
reached at 413.2 ps and the gate's CLK pin at 190.5 ps, a lead of 223 ps
rather than 150. The enable's last cell, an AOI21x1, drove 22.35 fF at 250
ps of slew, 94.4 ps in the cell and 34.3 ps on the wire, where placement
had it drive 0.46 fF in 14.3 ps. The tree builder had moved the gate 100.8
um, from (43.5, 213.3) to (13.3, 117.2) um. Over the 80 gates the move was
47.7 um at the median, 82.4 um at the 90th percentile and 103.7 um at most,
and each gate ended a median 2.9 um from the centroid of its registers
(``scripts/clock_gates.tcl`` on the detailed placement and on the tree, at
two threads; the path itself was read with ``report_checks``).

Holding the gates in place during the tree (placement status FIRM, a trial
on the same detailed placement, three threads) kept the head gate where it
was, but the stage started at -100.4 ps on the same enable and ended at
-23.2 ps, against -6.6 ps without it: with the gate far from its registers
the lead grows by what the wire saved. The trial was not kept.

The repair stage now moves each gate to the centroid of the registers it
drives before it repairs, and legalizes (``place_gates_at_registers``), so
that the enables are timed on the wires the tree will give them. From the
closing run's chained placement (7_chains) the stages up to the clock tree
were run again with the move, at four threads:

.. code-block:: text

   place_gates_at_registers: 80 clock gates moved to their registers, at most 161.5 um
   stage      before    after     next    loss  margin  result
   repair     -172.2     55.0    -23.6    78.6   130.0  PASS
   cts         -23.6    -19.8

Repair stopped at +55.0 ps, short of its 130 ps target, and the tree's
repair ended at -19.8 ps on the same enable, against -6.6 ps in the closing
run. Global routing was run after it as well (four threads) and ended at
-16.2 ps at SS (TNS -34.3 ps) before and after its repair, against +0.3 ps in
the closing run. The detailed route of the trial was stopped in its first
iteration, so the move's effect on the routed block and on sign-off is not
known. The closing run of commit a1cb6a4 does not contain it.


5 Whole Run with the Gate Move
==============================

The closing run of commit f50c4bc is the first whole run with the gate move
(run record Closing and Release Run of Commit f50c4bc). Its stages up to the
clock tree repeated the trial's figures at twelve threads, global routing
ended at -16.2 ps on the same enable, and the routed and extracted block
was at -12.7 ps before the ECO, against -22.9 ps in the run of commit
a1cb6a4. The check passed at every stage:

.. code-block:: text

   stage      before    after     next    loss  margin  result
   repair     -172.2     55.0    -23.6    78.6   130.0  PASS
   cts         -23.6    -19.8    -16.2    -3.6    40.0  PASS
   groute      -16.2    -16.2    -12.7    -3.5    90.0  PASS
   routed      -12.7                             -80.0  PASS
   stage_margins: PASS

Repair still stops short of its 130 ps target (+55.0 ps), and the clock
tree and global route end below zero on that enable, so the ECO's Vt swap
carries the last 12.7 ps; sign-off's setup slack was +11.4 ps at SS.
