.. ============================================================================
.. flow_repeatability.rst
.. Two twelve-thread builds of one flow compared stage by stage
.. ============================================================================

============================================
Run Record: Flow Repeatability at 12 Threads
============================================

1 Builds
========

Two builds of the same flow at ``THREADS=12`` were compared: the closing run
of commit 958aeb9 (``make signoff``, run record Closing Run of Commit
958aeb9) and a rebuild of commit 37c1b21 (``make final``), each on a clean
clone with an empty build folder. Between the two commits only the README,
the documents, the run records and ``scripts/reference_pin.tcl`` changed, so
the flow scripts, settings, constraints, RTL and ``design.json`` are the
same. The technology folders of the two builds hold the same files with the
same content.

Each stage output was compared by its SHA-256 hash first. Where the hashes
differed, a dump script run with ``openroad -no_init -exit`` wrote every
instance in database order (id, name, master, location, orientation,
placement status) and every net (id, name, signal type, number of global
route guides, wire or none, and its pins in the net's own order). The dumps
were compared as written, and again with the ids removed and the lines
sorted. The stage logs were compared with their run time and memory lines
removed, and the reports byte by byte.

2 Stage by Stage
================

The stage figures of both builds are listed below. Setup and hold are at
SS and FF in ps, from each stage's ``summary.txt``, and the routed block's
figures come from the ECO stage's report before its repair
(``13_eco_before``).

=================== ======== ======== ======= ======= ======= ======= ===================================
Stage               Cells             Setup WNS       Hold WNS        Stage output
------------------- ----------------- --------------- --------------- -----------------------------------
\                   958aeb9  37c1b21  958aeb9 37c1b21 958aeb9 37c1b21
=================== ======== ======== ======= ======= ======= ======= ===================================
synthesis                                                             same bytes
floorplan to chains                                                   same bytes
repair              63,584   63,584   +58.7   +58.7   -14.1   -14.1   same design, 61 bytes differ
detail              63,584   63,584   +56.1   +56.1   -14.2   -14.2   same design, same ``9_detail.v``
clock tree          70,615   70,615   +2.2    +2.2    +9.9    +9.9    same design, two buffers reordered
global route        70,654   70,654   -2.0    -2.0    -1.1    -1.1    same design, two buffers reordered
detailed route      70,654   70,654   -0.2    +0.9    -3.8    -3.8    parts at track assignment
ECO                 71,073   71,071   +24.0   +24.7   +9.4    +10.0   follows the routed block
=================== ======== ======== ======= ======= ======= ======= ===================================

Synthesis and the stages through scan chain stitching wrote the same files
byte for byte. From repair on, the databases differ in their bytes but not in
their design. The repair databases (``8_repair.odb``) written out again as
DEF are the same file. Their 61 differing bytes are the block's instance
headers of ``AO33x2_ASAP7_75t_SL``, ``OA221x2_ASAP7_75t_SL`` and
``BUFx12_ASAP7_75t_SL`` (numbers 129 to 131), which were created in another
order, and the header numbers held by the four instances of these masters.
Repair therefore first used the three masters in a different order, but it
ended with the same instances, masters, locations and connections, and the
same log and reports.

The clock-tree databases differ in the order of two macro clock buffers and
their nets:

.. code-block:: text

   958aeb9  inst 70264 clkbuf_macro_3_side   net 66556 clkbuf_macro_3_side_net
            inst 70265 clkbuf_macro_2_main   net 66557 clkbuf_macro_2_main_net
   37c1b21  inst 70264 clkbuf_macro_2_main   net 66556 clkbuf_macro_2_main_net
            inst 70265 clkbuf_macro_3_side   net 66557 clkbuf_macro_3_side_net

``flow/cts.tcl`` creates one buffer for each macro, in the order of
``lsort -unique`` over the Tcl handles of the macro instances, and a handle
is a string made from the instance's memory address. Two sessions that
read the closing run's ``9_detail.odb`` and sorted the handles in the same
way gave both orders. In each, the two macros of these buffers came last.
Their handles begin with the same byte, so the next byte decides, and it
changed between the sessions:

.. code-block:: text

   session 1  _f008f439d2550000_p_odb__dbInst g_bank\[3\].u_bank.u_side_ram.u_macro
              _f0d2ee39d2550000_p_odb__dbInst g_bank\[2\].u_bank.u_main_ram.u_macro
   session 2  _f09256428a550000_p_odb__dbInst g_bank\[2\].u_bank.u_main_ram.u_macro
              _f0c85b428a550000_p_odb__dbInst g_bank\[3\].u_bank.u_side_ram.u_macro

The clock-tree reports are the same except ``10_cts.macro_clocks.txt``,
whose lines follow that order. The global-route databases carry the same
two differences and no other that the dumps show. Every net has the same
guides, layer and box, in the same order. The global-route logs differ
only in the run time line (3 min 34 s against 3 min 9 s), and the reports
are the same.

3 Where the Builds Part
=======================

The detailed router (``detailed_route`` in ``flow/route.tcl``) is the first
command whose result differs. Pin access logged the same lines in both
builds, and so did the first pass of track assignment. The second pass is not:

.. code-block:: text

   958aeb9  [INFO DRT-0186] Done with 44132 vertical wires in 6 frboxes and 57937 horizontal wires in 9 frboxes.
   37c1b21  [INFO DRT-0186] Done with 44117 vertical wires in 6 frboxes and 57942 horizontal wires in 9 frboxes.

The first routing iteration then ended with 17,160 violations against
17,220, the extraction of the routed block found 677,677 RC segments against
677,457, and setup before the ECO read -0.2 ps against +0.9 ps. The ECO
stage followed its own input, with 1,384 Vt swaps against 964 in its setup
repair and 31 new cells against 24 in its hold round, and ended at +24.0
and +24.7 ps.

Two experiments were run in scratch clones of commit 37c1b21, each pair
side by side on six cores:

- ``flow/groute.tcl``, with a checkpoint after each command, was run twice
  from the closing run's ``10_cts.odb`` at three threads. Both runs wrote
  the same guides after ``global_route``, the same slacks and instances
  after the first estimate, ``repair_design``, ``detailed_placement`` and
  the last estimate, the same guides after the incremental route, and the
  same ``11_groute.odb`` byte for byte, in 289 s each. Their reports are
  the same as the closing run's at twelve threads.
- The ``detailed_route`` command of ``flow/route.tcl``, with
  ``-droute_end_iter 1``, was run from each build's ``11_groute.odb`` at
  twelve threads, each run held to three cores, and stopped once its first
  iteration had ended. Each run repeated the track assignment of the build
  whose database it read, and the 17,160 and 17,220 violations.

So global routing and the detailed router repeat on the same database, and
neither the thread count nor the run time explains the difference. The
router's result follows its input database, and the two inputs differ only
in the order of objects: the instance headers from repair, and the macro
clock buffers, whose order the clock-tree stage takes from memory
addresses. Sorting the macros in ``flow/cts.tcl`` by name rather than
by handle should remove the buffer order from the builds. That change was
not made here.

4 Not Checked
=============

- No build whose global routing parted was at hand, so whether the buffer
  order can also move global routing was not checked. In these two builds
  global routing gave the same result from both orders.
- The instance-header order of repair and the buffer order of the clock
  tree were not separated, so which of the two the router reacts to is not
  known. The cause of the header order within repair was not traced.
- Global routing was repeated at three threads and not at twelve, and the
  detailed route was not repeated past its first iteration.
- Sign-off was not run on the rebuild.
