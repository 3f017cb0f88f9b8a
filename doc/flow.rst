.. ============================================================================
.. flow.rst
.. Amethyst-VRF flow, technology set-up and own checks
.. ============================================================================

==========================================
Amethyst-VRF Flow and Technology Set-up
==========================================

1 Flow
======

The slice is built by a Yosys and OpenROAD Tcl flow driven by make. Every
stage reads the database of the stage before it from ``build/amethyst_vrf``
and writes its own, and a stage is redone when the content of one of its
inputs changes. Setup is timed at the slow corner (SS) and hold at the fast
corner (FF), both in one session, with the func constraints of the block's
SDC.

The stages that report a setup figure are listed below with the parasitics
and clocks behind that figure.

=========== ========================= ===================================== ===============
Stage       Database                  Parasitics                            Clocks
=========== ========================= ===================================== ===============
floorplan   ``2_floorplan.odb``       none, ABC buffers removed             ideal
repair      ``8_repair.odb``          placement estimate                    ideal
place       ``9_detail.odb``          placement estimate                    ideal
cts         ``10_cts.odb``            placement estimate                    propagated
groute      ``11_groute.odb``         global-route estimate                 propagated
route       ``13_final.odb``          OpenRCX with the kit's rules          propagated
=========== ========================= ===================================== ===============

Each of these stages writes ``reports/<stage>.wns`` with one line,
``setup_wns_ns`` and the slow-corner setup WNS in ns, at its end. The repair,
cts and groute stages also write ``<stage>.before.wns`` in the same form just
before their repair (electrical repair at groute), and the ECO stage writes
``route.before.wns`` on the extraction of the routed block before it changes
anything. Sign-off extracts the final database afresh and times each mode and
corner in a session of its own.

At a fixed thread count the flow repeats exactly through detailed
placement. Two builds at twelve threads wrote the same netlist and the same
databases up to scan chain stitching byte for byte, and the same instances,
masters, locations and connections after repair and detailed placement.
From the clock tree on, a stage repeats only on the same input database.
``flow/cts.tcl`` creates the macro clock buffers in the order of their
macros' Tcl handles, which are memory addresses, so the buffers and their
nets can take another database order in each build. In those two builds
the clock tree and global routing still gave the same cells and slacks,
but the detailed router parted at track assignment. Setup at SS read -0.2
and +0.9 ps before the ECO and +24.0 and +24.7 ps after it, so figures from
the detailed route on can differ by a few ps between builds of one commit
(run record Flow Repeatability at 12 Threads). Another rebuild of commit
37c1b21 at twelve threads had 70,656 cells after global route against
70,654. Its databases were not kept, so whether the same buffer order moved
its global route is not known. The counter ECO of release 1.1 therefore
finds its cones by register and clock gate names only (specification of
release 1.1, section 12), and the cells it removes carry names given before the
clock tree, which every build repeats.

Global placement starts with a buffer tree on ``scan_en``, which reaches all
13,038 scan flops. The flops are split by their location in the initial
placement into groups of 20, each driven by a BUFx4 at its centre, and the
buffers again, until the port drives at most 20. Without the tree, the
placer's first timing-driven repair resized about 280 flops while
``scan_en`` was one net, and each resize rebuilt its Steiner tree and delay,
which took 11 of the stage's 16 minutes on the power-grid database of
commit f50c4bc. With the tree the stage took 6 min 16 s on that database at
seven threads beside two other runs, and the repaired placement improved,
as listed below. Those figures without the tree are the closing run's of
commit f50c4bc, which a rerun at seven threads repeated through repair.

================================ ============ ============
Figure                           Without tree With tree
================================ ============ ============
global placement (7 threads)     15 min 48 s  6 min 16 s
setup WNS before repair, SS      -172.2 ps    -170.5 ps
setup WNS after repair, SS       +55.0 ps     +69.4 ps
setup WNS after detail, SS       +45.8 ps     +69.2 ps
cells after repair               64,235       63,494
================================ ============ ============

The tree was first used in the closing run of commit b9db2fb, which missed
the static IR drop limit on VSS (3.416%) at the clock buffer of bank 1's
side macro, where three clock-tree buffers shared the end of the channel's
rows (run record Closing Run of Commit b9db2fb). Commit 9c71d77 brought the
tree back with two M9 pairs in the bank channel, one at each end of its
rows (specification, section 8.3), and the layer RC table refitted on that
run's routed block (section 5.2). Its closing run passed the IR check, with
8.4 mV on VSS at that buffer, but missed hold by 6.0 ps at FF on one scan
path after the ECO's routing (run record Closing Run of Commit 9c71d77), so
the ECO stage now repairs hold again on its final extraction, as
described below.

The clock tree stage builds the trees with the macros' clock pins off the
net, hangs each macro on a buffer of its own above its bank's write data
gate, and then balances the tree around the mean arrival of all
registers, which is the figure that sign-off holds port registers to.
Registers more than a cluster diameter from their leaf buffer move to the
nearest leaf under the same clock gate, wholly late branches move up the
tree, and wholly early branches take a BUFx4f, pass by pass
(``reports/10_cts.balance.txt``). The constraints are then read again, so
that port budgets follow the tree, and setup and hold are repaired.

Global routing orders the worst 10% of nets by slack first and assigns
layers with their resistance in view (``-critical_nets_percentage``,
``-resistance_aware``), in the global-route stage and in the ECO stage's
reroute. On the clock-tree database of commit f386ae6 the slow-corner
estimate after global routing went from -188.4 ps (TNS -39.1 ns) without
them to -31.6 ps (TNS -3.7 ns) with them. Which nets gained was not
traced; the longest net of the worst path before (about 130 um of guides)
already lay mostly on M5. Global routing then takes about 20 minutes at
four threads instead of 3.

Electrical repair after placement limits fanout to 24 besides slew and
capacitance. Neither the Liberty nor the SDC sets a
fanout limit, and in the run of commit 1364097 a BUFx10 driving 106 loads on
M2 and M3 reached 405 ps of transition after routing (limit 320 ps), 127 ps of
it in the wire, where the placement estimate had seen less than the limit.
Repair after global routing has no fanout limit: in the run of commit
9a15717 it split the 16 nets that setup repair had grown past 24 loads with
BUFx2 buffers of 24 loads, about 80 ps each, on the worst paths, and SS
setup went from -35.7 to -117.1 ps.

The ECO stage works on the routed block. The routed database is extracted
in a session of its own (``flow/extract.tcl``), since extraction drops the
router's patches from the database in memory. The ECO session reads that
SPEF, repairs slew and capacitance with 20% margins, then setup with the Vt
swap sequence and an 80 ps margin, and hold with a 10 ps margin. The setup
repair's last pass also sizes a few cells up and swaps pins (29 size-ups
and 73 pin swaps in the closing run of commit f03aa4e); a swapped cell
keeps its footprint and pins, so its wires stay valid. New buffers are
placed with every cell that was there before locked, except the sized-up
cells, which may move and whose nets lose their wires. The detailed router
keeps the wires it finds and routes the new nets: on the routed block of
commit a627133, with nothing changed, it ended with 0 violations and the
same 765,887 um of wire and 767,417 vias in 28 minutes at four threads, 12
of them in pin access.

The router can stop with DRT-1231, a pin that has no access point, on a
cell that the ECO did not touch: in the closing run of commit f03aa4e it
stopped so on ``head_data_q[241]_reg/SI`` beside a sized-up flop. The stage
then gives the nets of each named cell new global routes, destroys their
wires and runs the router again, for up to ``eco(access_rounds)`` rounds.
Only after that are all signal wires destroyed and routed again on the
global routes as they stand. In the run of f03aa4e the former fallback,
which also made new global routes, ended with 353 router markers and undid
the slew repair (3 pins at 345.6 ps). In the closing run of commit a1cb6a4
the router on the kept wires ended at 0 violations with no stop (8,102 at
its first iteration, 0 at its fifth), so neither the rounds nor the
fallback ran. In the closing run of commit f50c4bc the router stopped on
``op2_data[112]_reg/SE``, and one round gave that flop's five nets new
routes. The router then ended with 221 markers in its report, unchanged
from its fifth iteration to its 64th, which sign-off's routing and DRC
checks and a new router call on the written database did not find. The
fallback did not run.

The earlier form also sized cells up, so the changed cells had to be
legalized and every net routed again. On the routed block of commit a627133
it took setup from -116.0 to +5.3 ps and hold from -33.9 to +10.0 ps on the
extraction it repaired (1,158 Vt swaps, 114 size-ups, 58 hold buffers), but
the new routes cost that back: -45.0 ps of setup and -20.2 ps of hold at
the final extraction, after 65 minutes of detailed routing at four threads.
Rebuffering is not used, since it builds its trees from the global routes
kept in the database, which no longer cover every pin (RSZ-0074), and the
parasitic estimator is never called, since after the fillers are removed it
stops repair with EST-0104. The final database is written before its own
extraction.

The hold repair times the routed stage's extraction, and the ECO's own
placement, routing and extraction can move a path past its 10 ps margin. In
the closing run of commit 9c71d77 the scan path from ``head_data_q[136]``
to ``head_data_q[165]`` of port 1's commit head, not among the ten worst of
``clk`` before the ECO, missed hold by 6.0 ps at FF on the stage's final
extraction, and sign-off found the same figure. So the stage times its
final extraction, and while hold misses at FF it repairs hold again on that
extraction, places the new buffers with every other cell locked, routes
them with the same pin access rounds, and extracts again, for up to
``eco(hold_rounds)`` rounds (two). Run once by hand on that run's final
database at three threads, one round found 43 endpoints under the margin,
inserted 44 hold buffers, routed them with no pin access round, and ended at
+9.9 ps of hold at FF with setup unchanged at SS (-1.9 ps). In the ECO stage
of commit 3d4ceda, restarted on the routed block of commit 9c71d77's run,
the stage again stopped once with DRT-1231 on the same flop, and then one
hold round took hold at FF from -6.0 to +9.4 ps with 44 hold buffers.

The sign-off slack check of that restarted stage still failed hold, on input
paths: ``wb0_addr[0]`` to ``u_write_path.u_port0.u_buffer.skid_addr_q[0]``
by 2.3 ps at FF (three endpoints) and by 0.4 ps at SS, a path on which the
closing run of commit 9c71d77 had also shown -2.3 ps and which the ECO's
own timing had with hold to spare. The port budgets take as their
reference the register clock pin nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off command's SDC helper), and that pin is
chosen at the moment the constraints are read. The ECO session read the
constraints right after the database and only then the extraction, so it
chose the pin on a clock tree without wires, while sign-off chooses it on
the extracted block; the input delays of the two then count from different
registers. Since commit 958aeb9 the ECO session reads the routed stage's
extraction before the constraints. Two differences remain: the session
loads SS and FF together and takes the pin nearest the mean at both, where
sign-off loads one corner at a time, and the hold rounds on the final
extraction keep the pin chosen on the routed stage's extraction. A hold
round therefore also starts while the worst hold at SS or FF is under
``eco(hold_guard)`` (3 ps), not only below zero.

On the routed block of the closing run of commit 958aeb9, the register that
the constraints took when read before the extraction had its clock 14.3 ps
later at FF than the one sign-off takes, and every west input read that
much more hold; read after the extraction with both corners loaded, it was
0.15 ps off sign-off's (``scripts/reference_pin.tcl``, run record Closing
Run of Commit 958aeb9, section 3). In that run one hold round took the
final extraction from -6.0 to +9.4 ps at FF with 31 buffers, and sign-off
found the same +9.4 ps on the same path and passed.

2 Technology Set-up
===================

2.1 Files
---------

``make tech`` runs ``flow/tech/make_tech.tcl`` on the kit in place and writes
the set-up to ``build/tech``. No kit file is copied into the repository.

=================== =================================================================
File                Content
=================== =================================================================
asap7_merged.lef    technology, site, LVT and SLVT cells, the two macros
lib/                merged Liberty per corner with don't-use cells marked, and a
                    renamed copy of each macro's typical view per corner
tracks.tcl          the kit's track grid, M1 to M9
layer_rc.tcl        resistance and capacitance per unit length before extraction
dont_use.txt        the cells left out, each with its reason
setup.tcl           paths, layers, pin layers, tap and tie cells for the scripts
=================== =================================================================

2.2 Layer RC
------------

The table in ``layer_rc.tcl`` is used by every estimate before extraction:
placement parasitics, the clock tree's wire model and the global-route
estimate. Its values are in kohm/um and fF/um, the units of the Liberty.
Each row takes its value from the source below.

=============== =========================================== ==============================
Rows            Source                                      Reason
=============== =========================================== ==============================
M1, V1 to V8    the kit's ``setRC.tcl``                     no signal is routed on M1, and
                                                            the fitted via resistances are
                                                            within 6% of the kit's
M2 to M7        ``flow/tech/layer_rc_fit.tcl``              fitted to this block's
                                                            extraction (section 4.1)
signal wire     the same file, M2 to M7 weighted by the     placement estimate of a net
                fitted run's signal length on each layer    before its layer is known
clock wire      the fitted M5                               the tree is routed on M5
M8, M9          0.0084 and 0.0089 kohm/um, resistance only  the kit gives none, which
                                                            stops the drop analysis
                                                            (PSM-0021)
=============== =========================================== ==============================

The kit's ``setRC.tcl`` is a fit to other designs. Against the extraction of
the block (section 5.2) its M2 to M4 resistances are 13% to 56% high, and its
capacitances on M2, M3, M6 and M7 are 6% to 28% off, so only M5 is within 5%.
Resistance depends only on the layer, but capacitance follows the routing
density. A lone crossbar routed as a test block agreed with the block within
0.2% in resistance but differed by up to 23% in capacitance (M6), so the
table is fitted on a routed run of the block itself.

The committed table was fitted on the routed block of the closing run of
commit b9db2fb, the last of the fits described in section 5.2.
A check on that same run would be circular, so the correlation is judged on
the next routed run of the flow, which is made with the table in place.

3 Stage Margins
===============

3.1 Losses
----------

Setup repair after placement and after the clock tree aims at a margin
above zero at SS, so that the setup lost before the next repair leaves the
block within reach of it. Global routing repairs slew and capacitance only,
so what detailed routing loses is left to the ECO stage's Vt swap. A stage's
loss is its setup WNS after its repair less the WNS before the next repair.
The losses are counted over the steps below.

=========== ================================ ===================================
Stage       From                             To
=========== ================================ ===================================
repair      end of setup repair after        clock tree stage, before its setup
            placement                        repair
cts         end of the clock tree stage      global route, before electrical
                                             repair
groute      end of the global-route stage    routed block on its extraction,
                                             before the ECO
=========== ================================ ===================================

The losses measured in the runs so far are listed below, in ps, with the
setup WNS of the routed block before the ECO. Detailed placement accounts for
1.9, 0.9 and 1.1 ps of the repair loss, and electrical repair at global route
cost a further 2.1, 8.0 and 0.0 ps.

=============================== ======== ======== ========
Figure                          1364097  a627133  034a432
=============================== ======== ======== ========
repair loss                     107.1    100.2    117.4
cts loss                        104.3    40.0     13.4
groute loss                     79.3     61.0     23.8
routed WNS before the ECO       -185.7   -116.0   -59.5
=============================== ======== ======== ========

The runs of commits 1364097 and a627133 were made before the layer RC table
was fitted again and before global routing by slack and layer resistance.
In the run of commit 1364097 the worst paths after global routing were the
write port stage address paths, which are now a multicycle path.

3.2 Margins
-----------

Each margin is the largest loss of its stage in the three runs, plus 10 ps,
rounded up to a multiple of 10 ps. The clock tree's margin is the exception.
Its losses of 104.3 and 40.0 ps came from plain global routing, and routing by
slack and layer resistance took the same clock-tree database from -188.4 to
-31.6 ps (commit 9a15717). Only the run of 034a432 routed that way, so its
13.4 ps is tripled, as one run is a thin basis, to 40 ps. A target of 120 ps
kept setup repair after the tree at work for over 40 minutes on the
placement of the new margins (1,200 iterations, worst -19.1 ps), where the
whole clock-tree stage took 10 minutes with 40 ps. The placement and clock tree margins are the targets of
those stages' setup repair (``place(setup_margin)`` and ``cts(setup_margin)``,
in ns). The global-route margin is read by the check alone, since no setup
repair follows it. The margins are listed below, in ps.

=========== ============= ======== ======= ===============================
Stage       Largest loss  Run      Margin  Use
=========== ============= ======== ======= ===============================
repair      117.4         034a432  130     setup repair after placement
cts         13.4          034a432  40      setup repair after the clock
                                           tree
groute      79.3          1364097  90      stage margin check
=========== ============= ======== ======= ===============================

The closing run of commit f03aa4e lost 261.7 ps from placement repair to
the clock tree, all on clock gate enables (worst
``u_crossbar.g_output[2].u_output_gate.u_icg/ENA``). With ideal clocks a
gate's CLK pin takes the clock with the registers; in that run's tree the
78 gates of ``clk`` took it 64 to 216 ps ahead of the mean register (median
111 ps, 90th percentile 158 ps), since the registers behind a gate wait for
the gate and its branch. The placement stages (global placement, repair and
detailed placement) therefore time each gate's CLK pin with the clock 150
ps early (``place(gate_latency)``, applied by ``set_gate_latency`` in
``flow/common.tcl``). The registers' own clock pins are held at zero
latency, since OpenSTA carries a latency set on a clock network pin to
every pin below it. On that run's repaired placement this took the worst
enable from +172.4 to +22.6 ps, which placement repair then works on.

The closing run of commit a1cb6a4, the first with that latency, still lost
201.5 ps to the clock tree on one enable, of write port 1's head gate. The
tree builder moves every clock gate to the middle of its registers: in that
run the 80 gates moved 47.7 um at the median and up to 103.7 um, and ended
a median 2.9 um from their registers' centroid. Placement leaves the gates
by their enable logic, since the gated clock nets are too wide to pull
them. The head gate's enable thus gained a 100 um wire after placement
repair (94.4 ps in its last cell and 34.3 ps on the wire, against 14.3 ps),
besides a lead of 223 ps rather than 150. The repair stage therefore first
moves each clock gate to the centroid of the registers it drives
(``place_gates_at_registers`` in ``flow/common.tcl``) and legalizes, so that
repair times the enables on the wires that they will have. From that run's
chained placement, repair, detailed placement and the clock tree were run
again with the move (four threads): repair reached +55.0 ps, the tree
started at -23.6 ps and ended at -19.8 ps, a loss of 78.6 ps within the 130
ps margin. The closing run of commit f50c4bc, the first whole run with the
move, repeated those figures, ended global routing at -16.2 ps and the
detailed route at -12.7 ps before the ECO, and passed every stage margin
(run record Closing and Release Run of Commit f50c4bc).

The ECO budget is the setup that the ECO stage can recover by Vt swap. In
the run of commit 034a432 the swap of 2,388 cells took setup from -59.5 to
+44.8 ps, a gain of 104.3 ps. The hold buffers, the routes around them and
the final extraction took back 14.2 ps (+30.6 ps), and sign-off's own
extraction a further 8.5 ps (+22.1 ps), leaving 81.6 ps. The budget is set
to 80 ps (``eco(setup_budget)``). The ECO stage repairs setup with its own
80 ps margin, which is a target and not this budget. The ECO form that also
sized cells up is not counted, since its full reroute cost the repaired
block 50 ps. The closing run of commit f03aa4e was the first made with these
margins.

3.3 Check
---------

The stage margin check (section 4.2) holds every stage's loss to its margin
and the routed block's setup WNS before the ECO to no worse than minus the
ECO budget. It reads only the flow's reports. With these margins the runs of
commits 1364097 and a627133 fail on the ECO budget (-185.7 and -116.0 ps),
the first also on its clock-tree loss, and the run of commit 034a432 passes. With the costs of the former margin
table (60 ps for the clock tree against placement, 80 ps for global routing
and 10 ps for detailed routing), the run of commit 034a432 fails at placement
(117.4 ps) and at detailed routing (23.8 ps), where the former check, which
compared each stage with the sign-off result, passed.

4 Own Checks
============

The checks below are those that the flow makes itself and sign-off does not.
Each prints one line per item, ends with a verdict line, and fails when an
input is missing, a line cannot be parsed or a tool stops. Each make target
is in ``scripts/own.mk``.

4.1 Layer RC correlation
------------------------

``make layer-rc`` runs ``scripts/layer_rc.tcl`` on the final database. The
block is extracted with OpenRCX and the kit's ``rcx_patterns.rules`` (one
process corner), and the SPEF is written to ``build/own/layer_rc``. Every
signal and clock net's wire is then decoded, giving its routed length on each
layer and its count of vias on each cut layer. These lengths equal the
detailed router's own totals per layer.

The extracted resistance of a net (the sum of its resistors) and its
capacitance (ground and coupling) are each fitted by least squares, without
an intercept, as a sum over layers of unit value times length plus a value
per via. Only nets with at least 1 um of wire take part. The fit's standard
error per coefficient is taken from the residuals. The pre-route values are
read from the table by a Tcl interpreter that knows only ``set_layer_rc`` and
``set_wire_rc``.

The limits of the check are listed below.

=============================================== ===========================
Rule                                            Limit
=============================================== ===========================
pre-route against extracted, R and C, M2 to M7  within 5%
pass                                            difference plus two standard
                                                errors within 5%
fail                                            difference less two
                                                standard errors over 5%
nets with at least 1 um on each of M2 to M7     100
routed nets without extracted R or C, left out   at most 1%
=============================================== ===========================

A layer between pass and fail is undecided, which fails the check.
``make layer-rc-fit`` runs the same extraction and fit, and writes the fitted
M2 to M7 and the signal wire to ``flow/tech/layer_rc_fit.tcl``. The file names
the database it was fitted on. A new table reaches the flow only when the
technology set-up is made again, so the set-up's make rule must list the
file among its inputs.

4.2 Stage margins
-----------------

``make stage-margins`` runs ``scripts/stage_margins.py`` on the flow's report
folder, with the margins and the ECO budget read from ``flow/settings.tcl``
(another settings file can be given). For the repair, cts and groute stages
it prints the WNS before and after repair, the next stage's WNS before
repair, the loss and the margin, and then the routed block's WNS against the
budget. It fails on any loss over its margin and on a routed WNS under minus
the budget. A record that is missing or holds anything but one
``setup_wns_ns`` line with a finite value fails the check, and so does a
settings file that does not set each margin exactly once.

4.3 Clock and utilization report
--------------------------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on a database after
the clock tree (the final one by default) and on the floorplan database. It
reports, for ``clk`` at SS, TT and FF, the insertion delay (minimum, mean
and maximum of the late rising arrival, with the SDC's derates) and the skew
(maximum less minimum) of the sink groups below. At each corner it also
gives the worst slew over every register clock pin of both clocks and every
macro clock pin, with the pin.

====================== ============================================================
Group                  Sinks
====================== ============================================================
input registers        clock pins of the ``clk`` registers whose D pin an input
                       port reaches through logic (clock ports left out)
output registers       clock pins of the ``clk`` registers that drive an output
                       port through logic
port registers         both of the above
all registers          every ``clk`` register
macro clock pins       ``clk`` of each fakeram7_64x256, ``rclk`` and ``wclk`` of
                       each fakeregfile_64x64
====================== ============================================================

OpenSTA's pin arrival is the worst over every loaded corner, so each corner is
timed in an openroad session of its own, which the main run starts. A routed
database is extracted with the kit's rules, and any other takes the
placement estimate. Utilization is the standard-cell area, fill left out,
over the core area less the macro area, at the start and the final database.

The report fails when the clock is not found and when no tree is built,
which it takes to be so when the clock port still drives a register or macro
clock pin directly or any net drives more than 64 clock pins (the tree's
leaves hold at most 20). It also fails when it finds other than eight macros
or fewer clock pins than macros, when a group is empty or a sink has no
arrival, and when the two databases have different core outlines. It sets no
limit on skew or slew, which sign-off judges, and fails when a clock pin has
no slew or a corner gives no slew line.

4.4 Bad inputs
--------------

``make own-faults`` runs every check on its bad inputs, and passes only when
each check fails with the reason planted. The layer RC and clock cases run on
a test block, one RTL unit (``vrf_crossbar``) synthesized, placed, clocked and
routed alone by ``tests/cases/rc_block_synth.tcl`` and
``tests/cases/rc_block.tcl`` at 50% utilization, with two passes of the
detailed router. The cases are listed below.

========================= ============================================ ==============================
Target                    Bad input                                    Expected failure
========================= ============================================ ==============================
own-fault-rc-table        ``layer_rc_off.tcl``: the test block's own   M4 differs by about +20% in C
                          fit with M4 capacitance 20% high
own-fault-rc-unrouted     the test block before routing                no routed nets
own-fault-margins         ``stage_margins_over``: detailed routing     loss over margin at groute
                          loses 94.0 ps
own-fault-margins         ``stage_margins_1364097``: that run's        routed WNS past the ECO budget
                          records, routed -185.7 ps
own-fault-margins         ``stage_margins_a627133``: that run's        routed WNS past the ECO budget
                          records, routed -116.0 ps
own-fault-margins         ``stage_margins_unparsed``: cts without a    unparsed line
                          value
own-fault-margins         ``stage_margins_infinite``: routed WNS of    value inf
                          1e999
own-fault-margins         ``stage_margins_missing``: no groute         cannot read
                          record before repair
own-fault-margins         ``stage_margins_034a432``: that run's        loss over margin at groute
                          records, former table's margins              (23.8 ps against 10 ps)
own-fault-clock           the test block before its clock tree         no clock tree
own-fault-clock           the test block with its tree, no macros      0 macros found, expected 8
========================= ============================================ ==============================

``stage_margins_good`` and ``stage_margins_034a432`` with the present
margins are run as well and must pass.

5 Results
=========

5.1 Test block
--------------

The test block of section 4.4 (``vrf_crossbar``, 7,328 cells, routed with one
thread) was extracted and fitted by ``scripts/layer_rc.tcl``, with 7,519 nets
of at least 1 um. The fit explains all of the resistance and 98.3% of the
capacitance. A table fitted on this run was then checked on an earlier routed
run of the same unit (two router threads), and every layer passed, the
largest difference being 2.4% in C on M2. Every case of section 4.4 failed
with its planted reason (``make own-faults``).

5.2 Block
---------

The table was fitted on a routed run of the whole block. Its clock tree and
global routes came from a development run of those two stages, and
``tests/cases/block_route.tcl`` added two passes of the detailed router
(70,521 routed nets, 813,694 um of wire, of which 45,403 nets have at least
1 um). The fit explains all of the resistance and 97.8% of the capacitance.
The fitted values, their standard errors and the kit's values are listed
below, with R in ohm/um and C in fF/um.

====== ========= ====== ========= ====== ========== ==========
Layer  Fitted R  Error  Fitted C  Error  Kit R      Kit C
====== ========= ====== ========= ====== ========== ==========
M2     29.72     0.0%   0.1441    1.1%   46.23      0.1845
M3     31.27     0.0%   0.1634    0.3%   36.33      0.1540
M4     18.01     0.0%   0.1816    0.4%   20.31      0.1894
M5     18.98     0.0%   0.1741    0.2%   19.30      0.1716
M6     11.87     0.0%   0.1621    0.4%   11.86      0.1761
M7     12.50     0.0%   0.1859    0.3%   12.53      0.1470
====== ========= ====== ========= ====== ========== ==========

The signal wire, weighted by that run's signal length on each layer, is
22.14 ohm/um and 0.1685 fF/um. The kit gives 32.32 ohm/um and 0.1733 fF/um
for it, and 51.40 ohm/um for the clock wire, which now takes M5's 18.98.

The table was then checked on a second routed run, made independently of
the first: the clock tree and global routes of the flow's first run through
global routing (placed and estimated with the kit's table), given the same two
router passes (69,788 routed nets, 44,474 fitted). Every layer passed, as
listed below with the table's difference from that run's extraction and the
standard error of the extracted C, all in percent.

====== ======== ======== ======= ======
Layer  R        C        C error Result
====== ======== ======== ======= ======
M2     +0.0     -2.2     1.0     PASS
M3     +0.0     -0.4     0.3     PASS
M4     -0.0     -0.2     0.4     PASS
M5     +0.0     -2.0     0.2     PASS
M6     +0.0     +2.3     0.5     PASS
M7     -0.0     +0.7     0.3     PASS
====== ======== ======== ======= ======

The table was then used by the flow for the first time in the run of
commit 1364097 (run record Full Run of the Frozen RTL), and ``make
layer-rc`` on that routed block (70,283 nets, 44,169 fitted) gave the
differences below, in percent. M2 fails, since its capacitance error lies
within the fit's standard error of the 5% limit.

====== ======== ======== ======= =========
Layer  R        C        C error Result
====== ======== ======== ======= =========
M2     +0.1     -4.5     1.0     UNDECIDED
M3     +0.0     -0.8     0.3     PASS
M4     +0.0     -0.6     0.4     PASS
M5     -0.0     -3.2     0.2     PASS
M6     +0.0     +4.0     0.5     PASS
M7     -0.0     -2.2     0.3     PASS
====== ======== ======== ======= =========

The table was then fitted again on that routed block (``make layer-rc-fit``,
commit f386ae6), which explains all of the resistance and 97.4% of the
capacitance. M2's capacitance rises from 0.1441 to 0.1509 fF/um; the other
capacitances move by 0.6% to 3.9% and the resistances by under 0.1%. The
signal wire becomes 23.04 ohm/um and 0.1698 fF/um. The correlation of the
refitted table is judged on the next routed run, as before.

On the final block of the whole sign-off run of commit 034a432, routed
with the refitted table, ``make layer-rc`` (72,738 nets, 45,914 fitted) gave
the differences below, in percent. M4 fails, since its capacitance error
lies within the fit's standard error of the 5% limit; global routing by
slack and resistance had moved wire between the layers since the fit (M7
65,714 um against 47,691 um).

====== ======== ======== ======= =========
Layer  R        C        C error Result
====== ======== ======== ======= =========
M2     -0.1     -1.1     1.0     PASS
M3     -0.1     -1.3     0.3     PASS
M4     -0.2     -4.3     0.3     UNDECIDED
M5     -0.1     -0.6     0.2     PASS
M6     -0.1     -2.3     0.5     PASS
M7     -0.1     -2.6     0.3     PASS
====== ======== ======== ======= =========

The table was fitted again on the routed block of commit 034a432 (commit
e65cc75, run record Layer RC Refit for M4), and every layer passed on the
next routed run. The closing run of commit b9db2fb, the first with the scan
enable tree of section 1, put M2's capacitance 5.2% +- 0.9% above the
table, which is undecided, and the table was fitted again on that run's
routed block (45,116 nets, 97.25% of the capacitance explained; commit
9c71d77, run record Closing Run of Commit 9c71d77). M2's capacitance rose
from 0.1525 to 0.1606 fF/um, the other layers moved by at most 2.9%, and the
signal wire became 23.22 ohm/um and 0.1752 fF/um. On the final block of the
closing run of commit 9c71d77 (44,981 nets fitted) every layer passed, as
listed below in percent.

====== ======== ======== ======= =========
Layer  R        C        C error Result
====== ======== ======== ======= =========
M2     -0.0     +1.2     0.9     PASS
M3     +0.0     +0.9     0.3     PASS
M4     -0.0     -0.1     0.3     PASS
M5     +0.0     +0.7     0.2     PASS
M6     +0.0     +0.7     0.5     PASS
M7     -0.0     -0.7     0.3     PASS
====== ======== ======== ======= =========

The clock report on the routed run of commit 1364097, extracted with the
kit's rules, gave the figures below, in ps.

====== ================== ====== ======= ======= ======= =======
Corner Group              Sinks  Minimum Mean    Maximum Skew
====== ================== ====== ======= ======= ======= =======
SS     port registers     3,462  358.3   389.6   490.8   132.6
SS     macro clock pins   12     328.3   393.9   453.6   125.4
SS     all registers      12,924 357.0   412.8   491.0   134.1
FF     port registers     3,462  212.4   233.3   325.4   113.0
FF     macro clock pins   12     195.7   234.6   269.8   74.1
FF     all registers      12,924 210.8   245.7   325.4   114.6
====== ================== ====== ======= ======= ======= =======

The input registers set the port skew (490.8 ps against a mean of 389.6 ps
at SS). On the same run's clock tree database with the placement estimate the
port skew was 170.3 ps at SS. Utilization was 31.7% at the floorplan
(7,918 um2 of cells over 24,951 um2 of core less macros), 41.6% after the tree
and 41.8% when routed, before fill.

5.3 Stage margins and what is not checked
-----------------------------------------

The stage margin check was run on records of the runs of commits 1364097,
a627133 and 034a432 written from their reports and logs
(``tests/cases/stage_margins_<commit>``), since those runs predate the
records before repair. Its verdicts are given in section 3.3.

The clock report of the run of commit 034a432, on the final database after
the ECO, gave
port registers from 356.3 to 422.0 ps at SS (mean 388.3 ps, 3,459 sinks) and
from 218.9 to 250.5 ps at FF, and macro clock pins from 319.7 to 388.3 ps
at SS.

6 Starting a New Block
======================

6.1 Block files and shared files
--------------------------------

A new block is started from a copy of this repository. The technology
set-up, the stage scripts and the own checks are shared, and the files below
describe the block and are written for it.

================================== ==========================================================
File                               Content of the block
================================== ==========================================================
``design.json``                    top module, RTL files, clocks, bench runs
``flow/settings.tcl``              settings by stage: utilization and aspect, macro column,
                                   strap pitch, tree buffers, router layers, scan chains
``flow/macros.tcl``                macro placement
``flow/pins.tcl``                  pin order by interface and edge
``flow/pdn.tcl``                   M9 strap columns, set from the macro positions
``constraints/amethyst_vrf.sdc``   clocks, modes, port budgets and exceptions
``signoff/*.toml``                 sign-off configuration and the specification's limits
``flow/tech/layer_rc_fit.tcl``     M2 to M7 fitted on this block's routed run
================================== ==========================================================

The shared files are listed below. A few of the stage scripts still name
this block's objects, and those names must be changed for the next block.

================================== ==========================================================
File                               Content, and what names this block
================================== ==========================================================
``flow/tech/``                     technology set-up from the kit (section 2) and the
                                   don't-use list (section 6.2)
``flow/flow.mk``                   stages, content stamps, views and hand-off folder
``flow/common.tcl``                libraries, stage database in and out, stage reports.
                                   It reads the SDC by its name.
``flow/synth.tcl`` to              synthesis, scan swap, taps, placement, repair, global and
``flow/eco.tcl``                   detailed routing, extraction and the ECO stage
``flow/cts.tcl``                   clock trees. It hangs each macro on a buffer above its
                                   bank's write data gate, found by this block's instance names.
``flow/scan_chains.tcl``           chains by placement. It assumes the two clocks ``clk`` and
                                   ``clk_ring`` and one lockup latch between them.
``flow/views.tcl``,                hand-off views, GDS and the hand-off folder
``flow/gds.py``,
``flow/handoff.py``
``scripts/``                       own checks and their bad inputs (section 4)
================================== ==========================================================

6.2 Cell lists
--------------

The set-up merges the kit's LVT and SLVT flavours of the 7.5-track library
(202 cells each per corner) and leaves out its RVT and SRAM flavours. Cells
are then removed from mapping and repair only by marking them don't-use in
the merged Liberty, never by editing them. The patterns of
``flow/tech/dont_use.txt`` and the cells they remove are listed below, over
both flavours.

================= ===== ==============================================================
Pattern           Cells Reason
================= ===== ==============================================================
``DFFHQx4_*``     2     no scan twin (Q output only, while SDFH has QN)
``DFFLQx4_*``     2     no scan twin
``DFFASRHQNx1_*`` 2     asynchronous set and reset, which no scan flop of the kit has
``DHLx*``         6     latches are not scanned
``DLLx*``         6     the same. The lockup latch (DLLx1) is placed by the stitching.
``ICGx*``         20    clock gates come from the RTL wrapper only, never from repair
``*xp*``          122   weak sub-x1 cells with crowded M1 pins, left out for pin access
``*x1p*``         4     the same
================= ===== ==============================================================

SLVT is capped rather than removed. Synthesis maps with LVT cells only, and
repair and the ECO stage may swap in SLVT cells. ``make check-slvt`` holds
their share to 25% of the cells of the placed netlist. In the run of commit 034a432 the share was 0.14% after placement
and 3.8% (2,703 of 71,198 cells) after the ECO stage.

6.3 Layer RC and stage margins
------------------------------

The layer RC table (section 2.2) carries M2 to M7 fitted on this block. A new
block starts with these values, fits its own with ``make layer-rc-fit`` on
its first routed run, and judges the fit with ``make layer-rc`` on the next
routed run. The correlation record of this block is in section 5.2. The
stage margins of section 3 are this block's, and a new block judges them
again against its own first sign-off run.

6.4 Set-up held to the kit
--------------------------

The kit's DRC and LVS decks and its extraction rules apply only while the
set-up removes or restricts what the kit gives and changes nothing.
``make check-tech`` (``scripts/check_tech.py``) compares the generated
set-up with the kit's own files and fails unless every item below holds.

================== =========================================================================
Item               Rule
================== =========================================================================
layers             every layer, via, via rule and header statement of the merged LEF equals
                   the kit's technology LEF, none of the kit's is missing and none is added
property           only the kit's own property definitions and those of its macro LEFs
definitions
cells              every cell, macro and site of the merged LEF equals one in the kit's LEFs,
                   statement by statement
tracks             every track line equals the kit's ``make_tracks.tcl`` for M1 to M9, and a
                   layer with one grid has the pitch of the technology LEF
Liberty cells      every cell of the merged Liberty at SS, TT and FF equals one of the kit's
                   Liberty files of that corner once ``dont_use`` is taken out
Liberty header     every unit and condition of each file used is kept, and every template
                   equals the file's own. A default limit may only be tighter.
macro views        each corner's copy equals the kit's typical view but for its name
don't-use          the marked cells are those the list's patterns match, at every corner,
                   each a cell of the kit, and the set-up's list names exactly them
set-up             pin, signal and supply layers are routing layers of the kit, and the
                   site, tap and tie cells and the GDS files are the kit's
================== =========================================================================

A missing file, a line it cannot parse or any stop of the script fails the
check. The merged Liberty takes its header from the kit's AO file, whose
default max transition is 320 ps, while the kit's SIMPLE files give 4,000
ps. The check reports this as a tightened limit, which it allows.
``make check-tech-faults`` plants five faults in copies of the set-up, each
from ``tests/cases/tech_*.sed`` or a deleted file, and passes only when the
check fails on each for its planted reason. The first run on a clean clone
is recorded in run record Technology Set-up on a Clean Clone.

6.5 Power grid
--------------

``flow/pdn.tcl`` builds the grid with pdngen, whose behaviour on this block
is listed below. Each item was seen in the 5_pdn stage of commit dc4f7bb
and the trials before it (run record Static IR Drop at the Macros, section
6).

- ``add_pdn_stripe -offset`` places the first strap's centre, measured from
  the core's lower left corner.
- A 1.6 um M9 strap of the other net was left out, with no message, at 2.0
  um or less from its neighbour, and kept at 2.4 um. The technology LEF's
  spacing table and the deck's M9.S.8 ask for 1.0 um.
- Over a macro's M4 pins, pdngen removed every via of a strap at some
  positions (PDN-0195, one line per pin). Over the side macros the two outer
  straps lost them when the group was centred on the macro or shifted 0.24
  um either way, and kept them 0.4 um west. Count each strap's vias in the
  log after a change of the grid.
- The stacks from M9 to the macros' M4 pins have up to five columns of cuts
  on V4 and on V6 to V8, but one V5 cut (``via5_6_24_32_1_1``). With the
  sign-off resistances that one cut is 11.8 of a five-column stack's 18.7
  ohm.

7 Functional ECO on the Routed Block
====================================

A change after hand-off is made on the frozen routed block, so that the
frozen RTL, bench and scripts keep rebuilding it. Release 1.1's counter
change (run record Counter ECO of Release 1.1) is the model. Its files are
listed below.

================================== ==========================================================
File                               Content
================================== ==========================================================
``eco/*.patch``                    RTL, bench, model and document changes, applied in name
                                   order to copies under ``build/eco/src``
``eco/design.json``                the ECO's design file, naming the copies
``eco/cones.py``                   changed endpoints by name pattern and their fan-in cones in
                                   both synthesized netlists, counted for the specification
``eco/counters_eco.tcl``           the patch gates added after the frozen increment, placed
                                   with every start cell locked, dead gates swept, routed
                                   incrementally
``eco/counters_repair.tcl``        repair of the new cells with the start cells and their nets kept
``eco/settings.tcl``               placement spread, margins and rounds of the ECO
``eco/frozen_except.py``           the removed cells written into the configuration
``signoff/amethyst_vrf_eco.toml``  the ECO's configuration with its ``[frozen]`` table
================================== ==========================================================

The copy is synthesized by ``flow/synth.tcl``, and that netlist is the
configuration's ``files.synth``. Register names match between the frozen
and the patched netlists, while gate and net names do not. The first form
of the ECO therefore found the patched cones from the changed registers and
clock gates back to registers, clock gates, macros and ports, cut each
changed endpoint from its net, removed every gate that then drove nothing,
and copied the new cones in. It met timing, but its 1,459 new cells and 791
removed ones made 2,692 rerouted nets, since sign-off counts the removed
cells' nets too (run record Counter ECO of Release 1.1).

The release's ECO keeps the frozen logic wherever the new function equals
the old, and adds gates only where it differs: after the increment, whose
next value is the new sum except at an overflow or a capture (specification
section 12.3). Every net it reads is found from a register or clock gate
pin by name (D, QN, ENA), so repair buffers in between stay and are never
named. Dead gates are still swept, and none are found. In its trial on the
same frozen block it added 548 cells, removed none and rerouted 1,076 nets,
and sign-off passed (run record Counter Patch of Release 1.1, section 2). Sign-off's equivalence check
proves the patched netlist against ``files.synth``, so the patch may be
written in any form that keeps the function. Repair works on the new cells
and on the nets that reach them only, since every other cell and net is
marked don't-touch.

Synthesis restructures what it is given, and the frozen script maps for a
delay target that its own model meets while the placed block does not. A
wide increment came out as a ripple of 20 gates in the ECO, with nothing
in the flow to undo it, so timing-critical structure in an ECO's RTL must
be cut with kept cells (``vrf_keep``). Three tool traps were met on the way:

- Rebuffering in ``repair_timing`` builds its trees from global routes and
  stops with RSZ-0074 on a new net. Setup repair leaves it out.
- A Vt swap with no incremental global route started stops the session in
  the router's net callback.
- New names must escape brackets as the database holds the synthesized
  ones (``u_ring.snapshot_q\[40\]_reg``), or the extraction reaches their
  nets in part only.
- A Vt swap by repair, with the incremental global route started, marks the
  cell's nets dirty, and ``global_route -end_incremental`` then drops their
  detailed wires. The repair script counts nets left without a wire after
  every round and routes them, and both ECO stages stop if one is left.
- ``repair_design`` buffers a net with a kept load by inserting a buffer
  before its other loads, and stops with RSZ-3006 when it cannot. Nets that
  a start cell drives are kept during repair, and a frozen net that feeds
  many new cells does so through a new buffer placed at its driver.
- A new cell and a new net may not share a name, or the written netlist
  cannot be read (Yosys: ``Cannot add cell``). New nets take ``_net``.
