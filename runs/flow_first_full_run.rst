.. ============================================================================
.. flow_first_full_run.rst
.. First run of the whole flow, commit cb61333
.. ============================================================================

=================================
Run Record: First Full Flow Run
=================================

1 Run
=====

``make signoff`` was started on a clean build folder of commit 57c4dc5 and
continued on the flow fixes up to commit cb61333, which change only the
global-route, routing and ECO stages (the RTL is that of commit 5dcac8c).
Eight threads. The stages up to global route completed, and detailed
routing had not converged when this record was written, so no routed
database, GDS or sign-off verdict exists from it.

The figures of each stage are listed below. Setup is at SS, hold at FF.

============ ======== ========== ========== ========= ========== ===================
Stage        Cells    Area (um2) Setup WNS  Setup TNS Hold WNS   Parasitics
============ ======== ========== ========== ========= ========== ===================
floorplan    55,189   8,877.7    -7,581 ps  not kept  not kept   none
repair       62,155   9,640.6    +0.4 ps    0         -14.1 ps   placement
detail       62,155   9,640.6    -1.2 ps    -2.0 ps   -14.3 ps   placement
clock tree   67,988   10,229.6   -0.4 ps    -0.4 ps   +7.4 ps    placement
global route 68,247   10,276.1   -75.2 ps   -17.8 ns  -8.9 ps    global route
============ ======== ========== ========== ========= ========== ===================

The floorplan figure is timed with no wire load and with ABC's buffers
removed, so its high fan-out nets are unbuffered. Synthesis gave 60,801
cells, of which the floorplan stage removed 5,612 buffers; the floorplan area counts every flop as its scan twin. The core
is 146.286 x 219.510 um (die 159.246 x 232.470 um) at 49.9%
starting utilization. The chains hold 1,645 to 1,646 flops, with 241 ring
flops leading chain 0, and ``make scan-flush`` passes on all eight chains of
the placed netlist (13,165 flops). The clock tree stage found 3,221 hold endpoints and
inserted 1,902 hold buffers. Global routing ended without overflow after 14
of its congestion iterations (955,301 um).

2 Worst paths at global route
=============================

The two groups of worst paths at global route are these.

======================================================== ========= ==========
Endpoint                                                 Slack     Start
======================================================== ========= ==========
``g_bank[0].u_bank.main_wdata_q[173]``                   -75.2 ps  ``u_write_path.u_port1.u_commit.read_slot_q``
``u_crossbar.g_output[1].u_output_gate.u_icg`` (enable)  -61.4 ps  bank read results
======================================================== ========= ==========

The first is the commit slot read-out of the run record Global Route,
section 3, which the RTL of commit cd17989 takes out of the cycle. The
second is the enable of a clock gate: the gate's clock arrives about 100 ps
before that of the flops it feeds, so its enable has that much less of the
cycle. Neither was repaired here, since the global-route stage repairs only
slew and load.

3 Detailed route
================

Detailed routing started from 32,943 violations and fell slowly, at first
mostly shorts on M3:

============ ========== ========== ================
Iteration    Violations M3 shorts  M3 metal spacing
============ ========== ========== ================
0            32,943     8,936      1,542
1            10,996     7,635      740
2            10,568     7,596      734
3            3,580      2,902      not kept
7            1,733      1,482      not kept
10           1,187      911        263
22           306        28         256
============ ========== ========== ================

The shorts cleared slowly, and by iteration 22 most of what is left is M3
spacing. Each iteration then took about five minutes with eight threads.

Each rail reached the M9 straps by a stack as wide as the 1.6 um strap, so
the stack's M3 pads crossed every vertical M3 track under a strap once in
every row. That is the suspected cause of the M3 shorts and was not
confirmed from the router's markers. The grid of commit f417572 makes each
stack two cuts wide; it has not been routed yet (section 4).

4 Run of commit f417572
=======================

The run of commit f417572 (commit queue with a fixed head slot, held ring
updates, narrower rail stacks) was started later with six threads, and
stopped after its clock tree stage to free the machine. Its figures are
listed below.

============ ======== ========== ========== ========= ========== ===================
Stage        Cells    Area (um2) Setup WNS  Setup TNS Hold WNS   Parasitics
============ ======== ========== ========== ========= ========== ===================
synthesis    60,312   not kept   not kept   not kept  not kept   none
detail       62,660   9,689.0    -3.1 ps    -12.4 ps  -14.1 ps   placement
clock tree   68,457   10,283.6   -115.3 ps  -658.3 ps +10.0 ps   placement
============ ======== ========== ========== ========= ========== ===================

The commit slot read-out no longer leads the list at placement. After the
tree the two worst paths end at the enables of the commit stages' head
clock gates (``u_write_path.u_portN.u_commit.u_head_gate.u_icg``, -115.3 and
-105.0 ps), from ``u_read_front.winner_row`` through the bank arbiters'
grants. The head is now loaded on a grant, and its clock gate's clock leads
the flops by the gated subtree, so the grant has about 100 ps less than the
cycle. Loading the head through a data enable, or from a registered
advance, would take the grant off the gate. The rest stay within 18 ps.

5 Not run
=========

The ECO stage, the views, the GDS, the own checks on the routed block
(layer RC correlation, stage margins, clock report, scan flush of the final
netlist) and the sign-off run were not reached.
