.. ============================================================================
.. flow_closing_9c71d77.rst
.. Whole make signoff of commit 9c71d77: scan enable tree, channel M9 pairs,
.. refitted layer RC table
.. ============================================================================

=========================================
Run Record: Closing Run of Commit 9c71d77
=========================================

1 Changes Against Commit b9db2fb
================================

Commit 9c71d77 differs from commit b9db2fb, whose closing run missed the
static IR drop limit (run record Closing Run of Commit b9db2fb), in two
ways.

The power grid has two M9 pairs over the bank channel, one at each end of
its rows, where the macros' clock buffers stand, instead of one pair in its
middle (``flow/pdn.tcl``, specification section 8.3). Before the run, the
grid was built both ways on the final database of commit b9db2fb
(``pdngen -ripup``, then ``pdngen``), and OpenROAD's ``analyze_power_grid``
was run on it at SS with the SDC's default activity. That is not the
sign-off check, and its figures are compared only with each other. On the
database as routed it gave 26.1 mV on VSS at the clock buffer of bank 1's
side macro. With the grid built again, it gave 20.9 mV there with one pair
in the channel and 9.4 mV with two, and the block's worst VSS point moved
to the side macros (3.31% against 2.50% with two pairs). Why the grid built
again on the routed database differs from the one the flow built before
placement was not traced.

The layer RC table was fitted again (``make layer-rc-fit``) on the routed
block of commit b9db2fb, whose M2 capacitance had been 5.2% +- 0.9% above
the table. The capacitances changed as listed below, in fF/um. The
resistances moved by under 0.1%, and the signal wire became 23.22 ohm/um
and 0.1752 fF/um.

====== ========== ==========
Layer  C before   C after
====== ========== ==========
M2     0.1525     0.1606
M3     0.1670     0.1662
M4     0.1908     0.1880
M5     0.1809     0.1863
M6     0.1594     0.1602
M7     0.1952     0.2007
====== ========== ==========

2 Run
=====

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was run once on a clean
clone of commit 9c71d77, with an empty build folder, and was not restarted.
It took 3 h 36 min (03:47 to 07:24). A clean clone running ``bash .ci/run``
shared the machine with it for its first 15 minutes (run record CI on a
Clean Clone, section 7).

The verdict was SIGNOFF FAIL, with 27 checks passed and one failed: slack,
on hold. The project's own checks and the stage margin check passed, so
``make signoff`` ended with exit status 2. The stage figures are listed
below. Setup is at SS, hold at FF, in ps.

============== ======== ========== ========== ======== ========== ==============
Stage          Cells    Area (um2) Setup WNS  TNS      Hold WNS   Parasitics
============== ======== ========== ========== ======== ========== ==============
repair         63,584   9,602.1    +58.7      0        -14.1      placement
detail         63,584   9,602.1    +56.1      0        -14.2      placement
clock tree     70,615   10,275.5   +2.2       0        +9.9       placement
global route   70,654   10,283.4   -2.0       -2.0     -1.1       global route
detailed route 70,654   10,283.4   -4.5       -4.5     -2.9       extracted
ECO            71,016   10,313.7   -1.9       -1.9     -6.0       extracted
============== ======== ========== ========== ======== ========== ==============

Global placement took 5 min 30 s. Its timing-driven repair started from
-346.4 ps, against -170.5 ps in the run of commit b9db2fb, since the
refitted table gives every wire more capacitance, and ended at +58.7 ps.
From placement repair to the clock tree the block lost 63.7 ps (51.0 ps in
that run), from the clock tree to global routing 4.2 ps (30.2 ps), and from
global routing to the routed block 2.5 ps (25.1 ps), so the ECO started
from -4.5 ps (-16.1 ps there). The stage margin check passed:

.. code-block:: text

   stage      before    after     next    loss  margin  result
   repair     -346.4     58.7     -5.0    63.7   130.0  PASS
   cts          -5.0      2.2     -2.0     4.2    40.0  PASS
   groute       -2.0     -2.0     -4.5     2.5    90.0  PASS
   routed       -4.5                             -80.0  PASS

The detailed router reached 0 violations at its fifth iteration (17,220,
2,230, 1,359, 30, 0) in 34 min 36 s, with 790,220 um of wire. The ECO stage
inserted 58 buffers for 49 slew violations, made 923 Vt swaps and 22
size-ups, and inserted 304 hold buffers for 290 endpoints, after
which its repair saw hold at +10.0 ps at FF. Its router then stopped with
DRT-1231 on ``g_bank[1].u_bank.main_wdata_q[143]_reg/SE``, one round gave
that flop's five nets new routes, and the router reached 0 violations at its
seventh iteration (17,466, 2,146, 1,262, 36, 3, 3, 0). The stage took 87
minutes with its extraction.

3 Sign-off Run
==============

Every check but ``slack`` passed, among them the static IR drop, routing (0
opens, shorts and violations), DRC on the windows drawn, the clocks,
electrical limits and power (101.47 mW at TT on the workload, an estimate).
Setup passed in every mode and corner, +24.0 ps at SS. Hold missed at TT
and FF in both modes on one scan path:

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 572 s
           fail hold/func/FF: -0.006013 ns (at least 0), u_write_path.u_port1.u_commit.head_data_q[136]_reg/QN to u_write_path.u_port1.u_commit.head_data_q[165]_reg/SI; 4 of 27519 endpoints miss, by 0.009567 ns in all
   SIGNOFF FAIL amethyst_vrf (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

At TT the same path missed by 2.2 ps. The ECO stage's own report on its
final extraction gave the same -6.0 ps at FF. Its list of the ten worst
hold paths of ``clk`` before the ECO did not contain that path, and the
tenth stood at +2.99 ps. The launching flop, ``head_data_q[136]``, is clocked
straight from a buffer one level below the root of its gate's tree
(``clkbuf_1_0__f_u_write_path.u_port1.u_commit.head_clk``, ten loads), 48
ps ahead of the capturing flop, which hangs on a leaf buffer, and its QN
drives the next flop's SI with no cell between. It also has the worst
clock pin slew of the block (61.3 ps at SS, 47.8 ps at TT, within the 60 ps
limit at TT). What moved the path by 16 ps between the ECO's repair and its
final extraction was not traced.

4 IR Drop and Layer RC
======================

The IR check passed with 2.85% (19.96 mV) on VSS and 2.16% on VDD, the same
worst figures as the release run of commit f50c4bc, both at the side
macros. The clock buffer of bank 1's side macro, 23.9 mV in the run of
commit b9db2fb, had 8.4 mV on VSS, and the four side macros' clock buffers
7.1 to 8.5 mV. The worst standard cell on VSS was the clock buffer of bank
2's main macro at 10.5 mV, and on VDD ``delaybuf_12_clk`` at 11.7 mV. The
check found 12 pin shapes on M9 for each net, one more than before.

The project's layer RC check passed on every layer, with the refitted
table:

.. code-block:: text

   M2      23896   104786.7    29.72    29.73  0.0%    -0.0  0.1606  0.1587  0.9%    +1.2  PASS
   M3      26130   245019.4    31.29    31.29  0.0%    +0.0  0.1662  0.1647  0.3%    +0.9  PASS
   M4      15641   151560.3    18.03    18.03  0.0%    -0.0  0.1880  0.1882  0.3%    -0.1  PASS
   M5       5628   135420.2    19.00    19.00  0.0%    +0.0  0.1863  0.1849  0.2%    +0.7  PASS
   M6       3309    75654.8    11.89    11.88  0.0%    +0.0  0.1602  0.1591  0.5%    +0.7  PASS
   M7       1785    64282.0    12.52    12.52  0.0%    -0.0  0.2007  0.2022  0.3%    -0.7  PASS

The clock report gave a port-register skew of 42.7 ps at SS, 30.0 ps at TT
and 25.6 ps at FF, and insertion delays from 340.9 to 383.6 ps at SS at the
port registers.

5 Outcome
=========

The two M9 pairs in the channel removed the IR miss of the run of commit
b9db2fb, and the refitted table passed its correlation, but the block is not
signed off: one scan path missed hold by 6.0 ps at FF after the ECO's
routing. Commit 3d4ceda makes the ECO stage repair hold again on its final
extraction while hold misses at FF. The run's signoff.csv was not taken
into the repository, which keeps the release run's.

6 ECO of Commit 3d4ceda on This Run's Routed Block
===================================================

Commit 3d4ceda makes the ECO stage repair hold again on its final
extraction while hold misses at FF. Its ECO stage was restarted on this
run's routed database and extraction, and then the GDS, views and the
sign-off command's slack check were run on its result. The stage stopped
once with DRT-1231 on the same flop as above, and one round gave that
flop's nets new routes. One hold round on the final extraction then took
hold at FF from -6.0 to +9.4 ps with 44 hold buffers, and the head scan
path above no longer missed. The slack check still failed, on input paths:
``wb0_addr[0]`` to ``u_write_path.u_port0.u_buffer.skid_addr_q[0]`` missed
hold by 2.3 ps at FF (three endpoints) and by 0.4 ps at SS. The sign-off
run of section 3 had shown the same path at -2.3 ps among its four missing
endpoints, which the ECO's own timing had with hold to spare.

The cause is the order in which the ECO session read its inputs. The port
budgets count from the register clock pin nearest the mean clock arrival,
which the sign-off command's SDC helper chooses at the moment the
constraints are read. The ECO session read them before the extraction, on
a clock tree without wires, and chose another register than sign-off does
on the extracted block. Commit 958aeb9 reads the extraction first. Run
record Closing Run of Commit 958aeb9 gives the measured difference.

