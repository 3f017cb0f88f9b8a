.. ============================================================================
.. flow_adders.rst
.. Adder structure and ABC script at placement
.. ============================================================================

=====================================
Run Record: Adders and the ABC Script
=====================================

1 Cause
=======

The first placed run used Yosys's default Brent-Kung carry map and ABC's
default Liberty script. After global placement, ``repair_timing`` started at
a worst slack of -343.9 ps over 1,697 endpoints at SS and had not finished its
first pass after 17 minutes, so the run was stopped. Its worst path ran from a
write port's stage address through the bank select into a 64-bit stride sum
that ABC had mapped as a chain of 16 MAJ, OA211 and OA31 cells:

.. code-block:: text

   u_write_path.u_port1.stage_addr_q[0]_reg/QN   71.9
   ...  _54297_/Y (MAJx2_ASAP7_75t_L)          1213.7
   u_write_path.u_port1.u_expander.product_q[1][63]_reg/D   1254.0
   slack (VIOLATED)                              -367.8

Timed without wires on the synthesized netlist, the counters' increments came
out as chains of 16 OR3 cells in the same way.

2 Fix
=====

Adders are mapped to Kogge-Stone carry trees (``+/choices/kogge-stone.v`` as
an extra map) and ABC runs a delay-oriented script of its own: choice
computation, three rounds of SOP balancing and delay mapping against a 700 ps
target, then buffering and sizing. ABC's buffers are removed again at the
floorplan, where repair puts back those that placement needs.

3 Before and after
==================

The figures below are at SS. The zero-wire figures are OpenSTA on the
synthesized netlist with ideal clocks.

======================== ============= ============= ================================
Run                      Zero-wire WNS Zero-wire TNS Placed and repaired WNS
======================== ============= ============= ================================
Brent-Kung, default ABC  -116.3 ps     -46,245 ps    repair stopped at -343.9 ps
Kogge-Stone, default ABC -66.3 ps      -1,640 ps     not placed
Kogge-Stone, delay ABC   +8.8 ps       0 ps          -4.6 ps after detailed placement
======================== ============= ============= ================================

The delay script costs 3% of area and 6,800 cells at synthesis (60,338
against 53,537), most of them ABC buffers that the floorplan removes.

4 Not checked
=============

The zero-wire figures use the RTL as it stood before ``EXPANDERS`` was set to
2; the placed figure of the last row is from the same RTL. The current RTL is
recorded in the placement record.
