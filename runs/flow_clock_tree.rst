.. ============================================================================
.. flow_clock_tree.rst
.. Clock tree and hold, stopped and then completed
.. ============================================================================

================================
Run Record: Clock Tree and Hold
================================

1 First run, stopped
====================

The first clock tree stage (scripts of commit cb43b93) built both trees and
then stopped in hold repair:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14020 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold at FF before repair failed at 3,095 scan inputs, 1,981 data inputs and
1,315 macro inputs. Three causes were found by reading the paths.

* The chains were stitched by placement alone, so consecutive flops mostly
  belonged to different clock gates. A shift path between two gated subtrees
  shares little of its clock path, and the 5% derate on the rest exceeds the
  flop's clock-to-output at FF.
* Each macro's clock buffer hung from the leaf of its pin registers, so the
  macro clock arrived with or after its data registers, and the macros'
  50 ps hold on every input failed.
* The tree builder puts the 78 clock gates of ``clk`` on a tree of their own
  ("Clock net clk for macros has 79 sinks") and the 1,028 ungated flops on
  another ("clk_regs"), split at the port. It balances the two by six delay
  buffers (170 ps at SS) ahead of the register tree, and a path between them
  shares no clock buffer.

2 Fixes
=======

The chain stage now groups the flops of one clock gate within each strip,
in strip order, so that a shift path mostly stays inside one gated subtree.
It also traces every chain from ``scan_in`` to ``scan_out`` and stops on a
fork or a break. That trace found the database of the first run broken in
chain 0, where two ring flops fed one scan input, and the scan flush of that
netlist had failed on chain 0 as well.

Each macro's clock buffer is now driven from the ungated net that feeds the
bank's write data gate (``u_main_data_gate`` or ``u_side_data_gate``). That
tap lies above a gate and its subtree, so the macro clock leads the data
registers, which covers the input hold and gives the read path out of the
macro the same lead.

The split of gated and ungated flops was left as the tree builder makes it.

3 Result
========

The stage was run with the new scripts on the placed database of the
previous RTL (development run, scripts of commit 5dcac8c). The figures below
use placement parasitics.

=============================== ================= =================
Figure                          First run         Development run
=============================== ================= =================
hold endpoints before repair    6,391             3,188
hold buffers                    14,020, stopped   4,986
setup WNS at SS after repair    not reached       -2.8 ps
hold WNS at FF after repair     -134.7 ps         +9.9 ps
cell area                       not reached       10,293.1 um2
=============================== ================= =================

Clock arrival at SS, mean over each group, is listed below (development run,
``estimate_parasitics -placement``).

=================================== ======= ========= =========
Sinks                               Count   SS mean   FF mean
=================================== ======= ========= =========
ungated flops                       1,028   405.4 ps  227.3 ps
clock gate inputs                   78      322.7 ps  189.0 ps
macro clock pins                    8       394.3 ps  228.0 ps
main write data registers, by bank  256     425-455   239-264
side write data registers, by bank  64      426-459   239-264
=================================== ======= ========= =========

The macros lead their write data registers by 30 to 100 ps at SS. Insertion
delay at the flops is 380 to 490 ps at SS, of which the gated subtrees take
about 100 ps. No common clock path joins a gated and an ungated flop, so the
5% derate falls on the whole of such a path. Setup and hold repair cover it
at this stage, but it costs about 40 ps of setup on those paths. An own
trunk feeding the gates and the ungated leaves from one tree would remove
it, and has not been tried.
