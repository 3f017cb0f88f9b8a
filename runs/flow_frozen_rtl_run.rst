.. ============================================================================
.. flow_frozen_rtl_run.rst
.. Full run of the frozen RTL, commit 1364097
.. ============================================================================

=========================================
Run Record: Full Run of the Frozen RTL
=========================================

1 Run
=====

``make signoff`` was started on an empty build folder with the RTL of
commit 1364097 (the commit queue's head loaded through a data select) and
the flow of commit ddf8528 (rail stacks two cuts wide, the fitted layer RC
table, SLVT fillers). Eight threads. The ECO stage was rewritten three times
during the run (section 4), and the stages before it were not rerun.

The figures of each stage are listed below. Setup is at SS, hold at FF.
The picture shows the routed block.

.. image:: flow_frozen_rtl_run.png


============== ======== ========== ========== ========== ========== ==============
Stage          Cells    Area (um2) Setup WNS  Setup TNS  Hold WNS   Parasitics
============== ======== ========== ========== ========== ========== ==============
floorplan      56,376   8,985.9    -7,723.7   not kept   not kept   none
repair         62,930   9,699.7    +0.3 ps    0          -14.3 ps   placement
detail         62,930   9,699.7    -1.6 ps    -5.4 ps    -14.2 ps   placement
clock tree     68,674   10,282.0   0.0 ps     0          +9.7 ps    placement
global route   68,760   10,298.5   -106.4 ps  -12.7 ns   +1.6 ps    global route
detailed route 68,760   10,298.5   -185.7 ps  -31.3 ns   -10.2 ps   extracted
============== ======== ========== ========== ========== ========== ==============

Synthesis gave 62,209 cells, of which the floorplan stage removed 5,833
buffers. The core is 146.772 x 220.320 um (die 159.732 x 233.280 um) at
49.9% starting utilization, which is the outline of the frozen RTL. The
chains hold 1,629 to 1,630 flops (242 ring flops lead chain 0). The clock
tree stage repaired setup from -106.8 ps (953 endpoints, the worst at the
head slots' data inputs, where the grant now selects) to met, and inserted
4,269 hold buffers. Global routing ended without overflow.

2 Detailed route
================

With the rail stacks two cuts wide, the router started from half the
violations of the first full run and converged in four iterations:

========= ========== =========================
Iteration Violations First full run (cb61333)
========= ========== =========================
0         16,909     32,943
1         2,023      10,996
2         954        10,568
3         14         3,580
4 to 63   3          306 at iteration 22
========= ========== =========================

It took 48.5 minutes (5 h 22 min of CPU). The wire is 767,403 um
(M2 115,545, M3 248,183, M4 143,652, M5 141,507, M6 70,825, M7 47,691) with
763,970 vias. The three markers left are M4 metal spacing, one at each
boundary between main macros::

    violation type: Metal Spacing
        srcs: inst:g_bank\[2\].u_bank.u_main_ram.u_macro net:g_bank\[1\].u_bank.main_rdata\[0\]
        bbox = (49.6840, 116.6400) - (49.7200, 116.6880) on Layer M4

Each main macro's lowest output pin (``rd_out[0]``, M4) lies 48 nm above
its lower edge, and the abutting macro below covers M4 up to that edge. The
floorplan of commit a627133 stands the macros 0.48 um apart.

3 Timing of the routed block
============================

On the extracted routed block, setup misses by 185.7 ps at SS. The worst
paths all start at a write port's stage address:

============================================= ========== ==========================================
Endpoint                                      Slack      Start
============================================= ========== ==========================================
``u_write_path.u_port1.g_lane[0].lane_q[14]`` -185.7 ps  ``u_write_path.u_port1.stage_addr_q[1]``
``u_write_path.u_port0.g_lane[0].lane_q[8]``  -120.6 ps  ``u_write_path.u_port0.stage_addr_q[1]``
============================================= ========== ==========================================

The address selects which bank's capture registers give the old value of
a partial write, so it fans out to 320 select inputs spread over all four
bank stripes, through seven buffer levels (about 600 ps). After the clock
tree the path was met with placement parasitics, and at global route it
read -106.4 ps. The address cannot change between the write's arrival in
the stage and the merge, at least four edges later, so commit 9a6cbeb gives
these paths two cycles, with a bench check of that rule. Hold at FF misses
by 10.2 ps, which the ECO stage repairs.

4 ECO stage
===========

The ECO stage failed three times on the tool before it ran. The tool's
lines and the changes that followed are listed below.

============================================================== ==========================================
Tool line                                                      Cause and change
============================================================== ==========================================
``[ERROR EST-0104] inconsistent parasitics state``             A placement estimate taken before the
                                                               fillers were removed left stale nets.
                                                               Repair now reads only the extraction.
``[ERROR RSZ-0074] Failed to build tree from global routes``   Rebuffering builds trees from the global
                                                               routes kept in the database, which no
                                                               longer cover every pin (GRT-0304).
                                                               Repair now only swaps Vt and sizes up.
``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``            With no incremental global route
                                                               started, a cell swap reached an
                                                               uninitialized router. It is started
                                                               again.
============================================================== ==========================================

A fourth form ran on no parasitics at all (setup +57.2 ps, hold -32.2 ps),
since nothing was estimated or read, and was stopped at its hold repair.
The stage now extracts the routed database in a session of its own
(flow/extract.tcl, since extraction drops the router's patches from the
database in memory) and reads that SPEF before repair.

The fifth form ran. It read the extraction (setup -185.7 ps, hold -10.2
ps), swapped the Vt of 985 cells and sized up 208, which brought setup to
-31.7 ps (TNS -1.4 ns) on the extracted wires, and hold repair inserted 4
buffers. The worst path left ends at the head slot data of write port 1
(``u_write_path.u_port1.u_commit.head_data_q[84]``), behind the grant
select. Its detailed route of the 4,358 changed nets then stopped four
minutes in, on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin g_bank\[3\].u_bank.main_wdata_q\[229\]_reg/SE does not have access point
    Error: eco.tcl, 74 DRT-1231

The stage of commit a0b7ad4 therefore routes every signal net again from
fresh global routes after repair. That form has not yet run on this block,
so the views, the GDS, the own checks and the sign-off run of this record
were made from the routed database without the ECO: ``13_final.odb`` was
copied by hand from ``12_route.odb`` and its netlist written from it.

5 Sign-off run
==============

``signoff run`` ran on the routed database without the ECO (section 4),
with its views, GDS and own checks, in about 35 minutes with eight threads. The
verdict was SIGNOFF FAIL. The checks and their results are listed below.

=============================================== ==================================================
Check                                           Result
=============================================== ==================================================
lock, design, bench, coverage, mutants, size,   pass (coverage 100% of lines and branches,
goals                                           mutants 90% and 95% on this RTL)
equiv, rtl, structure, crossings                pass (compared with scan_en at 0)
placement, macros, grid, antenna, power, ir     pass (IR drop 2.44%, power 101.5 mW at TT,
                                                both estimates)
lvs, corners, parasitics, sdc, constrained,     pass
exceptions
gatesim                                         fails from the all-ones start in all 24 runs
routing                                         3 M4 spacing markers (section 2)
drc                                             39 markers of M7.W.2, max horizontal width 640 nm
slack                                           setup -185.7 ps at SS, hold -10.2 ps at FF
clocks                                          port-register skew 74.1 ps at SS (limit 46.85 ps),
                                                clock pin slew 112.3 ps at TT (limit 60 ps)
electrical                                      max transition 405.5 ps at SS (limit 320 ps),
                                                128 pins
record                                          no runs/signoff.csv
=============================================== ==================================================

The checks that passed had stale rows in signoff/pending, which the run
reports as failures of the rows themselves, and those rows are removed.

The gate-level bench failed from the all-ones start only, at the first ring
edge::

    BENCH FAIL test=workload seed=1 at 13.217 ns: ring_out sampled 1 at ring edge 1, expected 0

The ring reset is registered, so the segment clears at ``R+1`` and
``ring_out`` is defined from just after it (Interface Description, section
8.2). The reference model took the reset as sampled before the first edge
and expected 0 one edge early, which the random starts met by chance. The
model now starts with no reset sampled (commit ff29998), and ``signoff run
--only gatesim`` with it passes all 24 runs on both netlists of this run.

The M7 width markers lie near the side macros, where each M4-to-M9 supply
stack spans the pair of M9 straps, which is the suspected cause. The own
checks gave layer RC within 0.1% in resistance on M2 to M7 and within 4.0%
in capacitance on M3 to M7, with M2 at -4.5% +-1.0%, which fails as
undecided. The stage margins fail at placement, clock tree and global
route against the final -185.7 ps, since the stage address paths grew from
met at the clock tree to -185.7 ps after routing. The scan flush of the
placed netlist passes on all eight chains (13,038 flops).

6 Run of commit a627133
=======================

A second run of the same RTL, with the multicycle path of commit 9a6cbeb
and the macro gap of commit a627133, started from the placement stage of
the first (the stages before it do not read the SDC) with six threads. Its
figures are listed below.

============== ======== ========== ========== ========== ========== ==============
Stage          Cells    Area (um2) Setup WNS  Setup TNS  Hold WNS   Parasitics
============== ======== ========== ========== ========== ========== ==============
detail         not kept not kept   +0.3 ps    not kept   not kept   placement
clock tree     69,328   10,310.1   -7.0 ps    -7.0 ps    +6.7 ps    placement
global route   69,426   10,327.2   -55.0 ps   -13.3 ns   -36.4 ps   global route
detailed route 69,426   10,327.2   -116.0 ps  -52.3 ns   -33.9 ps   extracted
============== ======== ========== ========== ========== ========== ==============

Detailed routing ended clean: 16,756 violations at iteration 0, 2,070,
1,342, 7, 3, 2, 2 and none at iteration 7, in 53.2 minutes (4 h 58 min of
CPU), with 765,887 um of wire and 767,417 vias. The macro gap removed the
three M4 markers. With the stage address paths at two cycles, the worst
setup paths now start at port 1's head slot (``head_full_q``) and end in
port 0's urgency counter and bank 3's tag table (-116.0 ps), through the
arbitration of both ports' commits. The worst hold paths run from port 1's
lane registers into its commit tail slot (-33.9 ps at FF), which the ECO's
hold repair covers. Its ECO stage (the form of commit a0b7ad4) read the
extraction (setup -116.0 ps, TNS -52.3 ns, 1,731 endpoints under the
margin) and was stopped during its setup repair, after half an hour on an
overloaded machine, to free it for the sign-off checks.

7 Not run
=========

The ECO stage has not completed on either run, so no database with its
repairs exists. The clock tree balancing of commit ce8676d has not been
routed; the figures in this record come from the tree without it.
