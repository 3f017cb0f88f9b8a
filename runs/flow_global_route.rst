.. ============================================================================
.. flow_global_route.rst
.. Global route of the development database
.. ============================================================================

===========================
Run Record: Global Route
===========================

1 Run
=====

Global routing was first run on the development database of the clock tree
record (scripts of commit 5dcac8c, 68,587 cells). It needed all but a few of
its 30 congestion iterations and 17.5 minutes, and ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              496257        219812           44.29%             0 /  0 /  0
   M3              782706        388665           49.66%             0 /  0 /  0
   M4              791153        263503           33.31%             0 /  0 /  0
   M5              717521        296850           41.37%             0 /  0 /  0
   M6              677040        146244           21.60%             0 /  0 /  0
   M7              551616        109766           19.90%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 973888 um

2 Timing on global-route parasitics
===================================

Setup at SS, which was -2.8 ps on placement parasitics after the tree, read
-509.8 ps on global-route parasitics. Electrical repair (406 buffers, 116
cells resized) brought it to -180 ps over 1,174 endpoints. Setup repair then
stayed at its first iteration for 25 minutes, since every move reroutes the
changed nets, and was stopped.

============================== ================= =================
Figure, SS setup               Placement RC      Global-route RC
============================== ================= =================
before electrical repair       -2.8 ps           -509.8 ps
after electrical repair        not run           -229.7 ps (TNS -53.2 ns)
hold at FF                     +9.9 ps           -42.5 ps
============================== ================= =================

The second row is from a rerun of the stage with the committed script,
which keeps only the electrical repair. Setup and hold are repaired in the
ECO stage on extracted parasitics.

3 Worst path
============

Every one of the worst paths ends at a bank's write data registers
(``main_wdata_q``, ``side_wdata_q``). It starts at the commit stage's
``read_slot_q``, which picks the commit slot whose data is read out, runs
through that 512-bit selection and across the die to the bank, and there
through the port select of the bank arbiter into the register:

.. code-block:: text

   u_write_path.u_port1.u_commit.read_slot_q_reg/QN       503.25
   place8535/Y (BUFx2, fanout 37)                          965.66
   wire18343/Y (BUFx24)                                   1221.54
   wire18342/A, 83.8 ps of wire                           1305.37
   g_bank[2].u_bank.main_wdata_q[38]_reg/D                1467.61
   slack                                                  -229.74

Two selections and a crossing of the macro column share one cycle. Taking
the commit slots' read-out from a register (a slot pair that shifts, so that
the oldest slot is always the same one) removes the first selection and its
fan-out from the cycle. That is an RTL change and has not been made.
