.. ============================================================================
.. flow_placement.rst
.. Placed slice at SS with scan chains stitched
.. ============================================================================

=============================
Run Record: Placement at SS
=============================

1 Result
========

The full RTL with ``EXPANDERS`` at 2 ran through synthesis, floorplan, scan
swap, taps, power grid, global placement, chain stitching, repair and
detailed placement (``make detail``). Timing is at SS with 5% derates, 28 ps
setup uncertainty, ideal clocks and placement parasitics.

.. image:: flow_placement.png
   :width: 300

The figures are listed below.

=============================== =====================================
Figure                          Value
=============================== =====================================
Cells at synthesis              60,870, of which 5,608 ABC buffers
Cells after placement           61,807 (SLVT 26, 0.04%)
Flops, all swapped to SDFH      13,162
Cell area after placement       9,596.7 um2
Core                            146.29 x 219.51 um (32,111 um2)
Starting utilization            50.0% (with scan flops)
Utilization after placement     52.7% (cells, taps and macros)
Setup WNS / TNS at SS           -7.3 ps / -43.8 ps
Hold WNS at FF (ideal clocks)   -14.1 ps
Scan chains                     8, of 1,645 and 1,646 flops
=============================== =====================================

The floorplan check passes every item, and the early sign-off run passes
lock, placement (taps), sdc, constrained and exceptions once the
configuration gives budgets to the reset and scan ports in func and to every
port in shift.

2 Worst path
============

The worst path runs from the write commit to the main macro's write data
registers in bank 2. A grant decided in the commit stage selects between the
two ports' data for all 256 bits, so after about ten levels of logic it fans
out through three buffers to 68, 63 and 44 loads.

.. code-block:: text

   u_write_path.u_port0.u_commit.read_slot_q_reg/QN     67.96
   _86275_/Y (OA21x2_ASAP7_75t_L)                      454.46
   place6554/Y (BUFx6f_ASAP7_75t_L)  fanout 68          577.64
   place6551/Y (BUFx6f_ASAP7_75t_SL) fanout 63          705.36
   place6549/Y (BUFx3_ASAP7_75t_L)   fanout 44          825.14
   g_bank[2].u_bank.main_wdata_q[116]_reg/D            892.01
   slack (VIOLATED)                                     -7.26

Registering the port select (``main_data_port``) one cycle earlier, or
copying it for each lane, would take the 370 ps of fan-out off this cycle.
The next paths in the list are the same select into the other banks.

3 Not checked
=============

Clock tree, routing and extraction were not part of this run; the clock tree
record covers the next stage. The port budgets count from the ideal clock.
