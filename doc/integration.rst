.. ============================================================================
.. integration.rst
.. Amethyst-VRF block integration notes
.. ============================================================================

=================================
Amethyst-VRF Integration Notes
=================================

1 Block
=======

Amethyst-VRF is delivered as one hard block, ``amethyst_vrf``, placed once
in each slice of the shader core, forty times in a chip. These notes
describe release 1.1, the block with interval counters that the counter ECO
writes on the frozen routed block. Its figures come from the closing run of
commit dc4f7bb, release 1.1 (run record Counter Patch of Release 1.1,
section 6), and from the hand-off views that ``make eco-handoff`` wrote from
the ECO's final database. Each table names the run it comes from, and figures
that rest on the macros' typical-only views are marked as estimates. Ports,
pins, outline, macros, scan chains and clock tree are those of the frozen
block, and the abstract LEF is the same file.

In that run both the frozen and the ECO configuration gave SIGNOFF PASS,
and the ECO configuration then passed the release bars on the same build.
Release 1.0 (commit f50c4bc) is described in the notes at that commit.

The block's main figures in that run are listed below.

======================== ===========================================================
Item                     Value
======================== ===========================================================
outline (die)            159.732 x 233.280 um, origin at the south-west corner
core                     146.772 x 220.320 um, 6.48 um inside each die edge
standard cells           71,596 placed, 10,367.9 um2, of which 13,038 scan flops
macros                   four fakeram7_64x256 and four fakeregfile_64x64, 7,160.7 um2
signal wire              801,231 um on M2 to M7, none on M1, M8 or M9
supply layers            M8 ring in the margin, M9 straps that are the supply pins
supply                   0.63 V at SS (100 C), 0.70 V at TT (25 C), 0.77 V at FF (0 C)
setup and hold           +21.6 ps at SS, +9.6 ps at FF, every mode (estimates)
======================== ===========================================================

2 Pins
======

Signal pins are on the west, east and north edges, and the south edge has
none. Each pin is a shape 0.240 um deep from the die edge and 0.024 um wide,
on M4 on the west and east edges and on M5 on the north edge, centred on a
routing track. Their order follows the data flow (Amethyst-VRF Specification,
section 8.2). Write and read requests enter on the west edge with port 1
south and port 0 north, the operands leave on the east edge interleaved by
bit, and the clocks, resets, ring and scan pins are on the north edge.

.. include:: integration_pins.rst

3 Supplies and Power
====================

3.1 Supply pins
---------------

VDD and VSS are pins on M9 only. Pairs 1 and 13 below are the vertical sides
of the supply ring in the margin, and the others are straps over the core;
pairs 7 and 8, 0.8 um wide, lie over the side macros. The ring's horizontal
sides are on M8 in the south and north margins, and every strap reaches down
to the rails through stacks two cuts wide and to the macros' M4 supply pins
through stacks of up to five cuts (one on V5).

.. include:: integration_supply.rst

3.2 Grid above the block
------------------------

The static drop of section 3.3 was computed with every M9 strap held at the
ideal supply along its whole length. The parent's grid must therefore
connect to all 26 straps over their length, for example with its own M9
straps laid over the block's at the same positions and widths, or with vias
from a layer above M9. No parent signal should cross the block on M9,
which is kept for the grid.

3.3 IR drop
-----------

The specification limits the static drop to 3% of the 0.70 V typical supply
(21 mV) on each rail, for the block and the chip's grid together, and gives
the block 2.5% (17.5 mV) of it. The block's drop in the closing run of
commit dc4f7bb is listed below. It is an estimate, since the macros' power
is taken from the specification's figures (8 mW for each main macro and 2
mW for each side macro) on top of their Liberty power.

====== ======= ============ ================================================
Rail   Drop    Of 0.70 V    Worst point
====== ======= ============ ================================================
VSS    10.4 mV 1.48%        clock buffer of bank 2's main macro, at (52.272,
                            116.100) um
VDD    11.5 mV 1.64%        ``delaybuf_12_clk``, at (82.674, 142.290) um
====== ======= ============ ================================================

The side macros drop 8.4 mV on VSS and 9.6 mV on VDD, and the main macros
7.6 and 8.1 mV. The chip's drop from its supply to the block's straps adds
to these figures: the block leaves the chip's grid 1.52% (10.6 mV) on VSS
and 1.36% (9.5 mV) on VDD, more than the 0.5% that the specification sets
aside for it.

3.4 Power
---------

Power at TT on the workload run in func mode was 101.6 mW in the closing
run of commit dc4f7bb. It is an estimate, because the macros' share comes from the
specification's figures and the activity from a simulation without cell
delays, which leaves glitch power out. Its parts are listed below.

========================== ========== ===============================
Part                       Power (mW) Note
========================== ========== ===============================
macros                     76.0       Liberty and specification figures
sequential cells           10.0
combinational cells        10.5
clock tree                 5.1        clock buffers and clock gates
total                      101.6      487.3 nJ over the workload run
========================== ========== ===============================

4 Clocks
========

4.1 Clock pins
--------------

The block has two clocks, both entering on the north edge on M5. ``clk``
runs at 937 ps (1.067 GHz) in func and ``clk_ring`` at 10 ns (100 MHz). The
two are asynchronous. Every crossing between them inside the block is a
two-flop synchronizer or data held stable while its qualifying level is
high, so the parent needs no phase relation between them and must time no
path between them. In shift mode both clocks run at 10 ns (100 MHz). The
clock pins and periods are listed below.

============ ======== ========= ======================== =================
Pin          x (um)   Layer     Period func              Period shift
============ ======== ========= ======================== =================
``clk``      80.124   M5        0.937 ns                 10 ns
``clk_ring`` 17.916   M5        10 ns                    10 ns
============ ======== ========= ======================== =================

4.2 Insertion delay and skew
----------------------------

Each clock has its own tree inside the block, from its pin to every
register and macro clock pin. The insertion delays and skews of the closing
run of commit dc4f7bb are listed below, in ps. The mean arrival is the sign-off
figure, taken midway between early and late arrival over every register. The
register range is the late arrival with the SDC's derates, from the clock
report (Amethyst-VRF Flow and Technology Set-up, section 4.3) for ``clk``,
and from the OpenSTA read of the ECO's hand-off views for ``clk_ring``
(``make eco-handoff-read``, at SS and FF only). The port-register spread is the largest
distance of a port register from the mean, which sign-off holds to 5% of
the period for ``clk``.

============ ====== ============ ================ ========== ======================
Clock        Corner Mean arrival Register range   Skew       Port-register spread
============ ====== ============ ================ ========== ======================
``clk``      SS     344.2        317.3 to 414.0   96.7       21.4 (limit 46.85)
``clk``      TT     255.3        234.1 to 305.0   70.8       15.3
``clk``      FF     205.3        187.2 to 243.5   56.3       12.7
``clk_ring`` SS     229.9        240.4 to 254.9   14.5       10.0 (limit 500)
``clk_ring`` TT     171.1        not reported     -          7.8
``clk_ring`` FF     137.9        140.7 to 155.0   14.3       7.1
============ ====== ============ ================ ========== ======================

The macros' clock pins lie between 250.2 and 381.4 ps at SS and between
148.3 and 227.2 ps at FF. Clock pin slew at TT is at most 54.3 ps, within
the 60 ps limit.

4.3 Clock at the parent
-----------------------

The port budgets of section 5 are measured from the mean arrival of the
block's own registers, not from the clock pin. A parent register that
launches into the block or captures from it must therefore see its clock
edge at that mean arrival. The parent's tree must reach the block's
``clk`` pin earlier than its own registers by the mean insertion delay
(344.2 ps at SS and 205.3 ps at FF in the closing run of commit dc4f7bb), and the
same holds for ``clk_ring``. The Liberty views carry the block's insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on both clock
pins, so that a parent clock tree can balance against it.

With the block's clock pin at the parent's clock edge instead, the models
of release 1.0's run of commit f50c4bc asked for up to 249.4 ps of hold at SS and
159.6 ps at FF at the west inputs, and up to 105.1 ps at SS at the inputs
timed on ``clk_ring`` (run record Hand-off Views of Commit 034a432,
section 7). Note
that OpenSTA takes the clock tree path off the clock-to-output arcs when
the parent's clocks are ideal, so the parent must time the block with
propagated clocks.

5 Port Budgets
==============

Each port's budget is an outside delay, the part of the cycle that the
parent uses, measured from the mean clock arrival of section 4.3. The
specification's limits and the sign-off configuration set the budgets below,
in ps. The minimum outside delay is 0 on every port. An input may therefore
change from the mean arrival on, and a parent register that captures an
output may need no hold time beyond it.

============================================ ===== ======== ============ ============
Ports                                        Edge  Clock    Func         Shift
============================================ ===== ======== ============ ============
``wbN_valid``, ``wbN_addr``, ``wbN_mask``,   west  clk      420          5,000
``wbN_data``, ``rdN_valid``, ``rdN_addr``
``wbN_ready``, ``wbN_done``                  west  clk      420          5,000
``opN_*``                                    east  clk      375          5,000
``rst_n``                                    north clk      420          5,000
``rst_ring_n``, ``ring_in``, ``ring_shift``, north clk_ring 5,000        5,000
``ring_capture``, ``ring_update``,
``ring_out``
``scan_in[0]``                               north clk_ring 5,000        5,000
``scan_in[7:1]``, ``scan_out[7:0]``          north clk      420          5,000
============================================ ===== ======== ============ ============

Every input is assumed to be driven by a BUFx4_ASAP7_75t_L and every output
to drive 4 fF. The block's side of each budget also carries 28 ps of setup
and 8 ps of hold uncertainty and derates of 5% on cells and wires (10% on
the macros). The Liberty views are written without the input drivers, so
that the parent's own drivers are timed in their place.

6 Resets
========

Both resets are active low and synchronous. ``rst_n`` is sampled on ``clk``
and ``rst_ring_n`` on ``clk_ring``, each is registered once next to its pin
(``vrf_reset_reg``) and timed as an ordinary input, and no flip-flop has an
asynchronous reset. Both clocks must therefore run while their reset is
asserted. ``test_mode`` at 1 holds both registered resets inactive.

The request and acknowledge levels between the two domains have no reset of
their own, so the ring must be reset before the core. The order at power-up
is listed below (Amethyst-VRF Interface Description, section 8).

==== ======================================================================
Step Action
==== ======================================================================
1    ``test_mode`` and ``scan_en`` at 0, ``clk`` and ``clk_ring`` running,
     ``rst_n`` and ``rst_ring_n`` low
2    ``rst_ring_n`` sampled low at four or more edges of ``clk_ring``
3    ``rst_n`` held low for at least four edges of ``clk`` and released only
     after step 2
4    ``rst_ring_n`` released at any time after step 2
5    reads served from edge ``X+1`` of the core reset, writes accepted from
     the rise of ``wbN_ready`` after the reload from the ring, at most 68
     edges of ``clk`` after ``X`` when the ring is out of reset
==== ======================================================================

A later core reset alone keeps the ring's segment, shadow and pending
update, and a later ring reset alone keeps the core's applied enables and
counters, except that a capture answered during the ring reset restarts the
counters, and that interval is lost. Writes wait for the reload after every
core reset, so ``clk_ring`` must keep running out of ring reset.

7 Ring
======

The block adds a segment of 228 bits to the chip's daisy chain on
``clk_ring``. ``ring_in`` enters at bit 227 and ``ring_out`` is bit 0, so a
shift moves every bit one place towards ``ring_out`` and the segment leaves
least significant bit first. The chip joins the slices by driving each
slice's ``ring_in`` from the previous slice's ``ring_out``, and shares
``clk_ring``, ``rst_ring_n``, ``ring_shift``, ``ring_capture`` and
``ring_update`` among them. A chain of n slices is therefore loaded or read
with 228 n shifts. The segment of the last slice, which drives the chain's
output, is the first shifted in and the first shifted out. The field map is
given in the Interface Description, section 7.1.

``ring_in`` (x 18.924 um) and ``ring_out`` (x 20.892 um) lie 2 um apart at
the west end of the north edge, so the link from one slice to the next runs
in the parent's channel north of the blocks. Each side of the link has half
the ring period (section 5).

8 Scan
======

The flow inserts eight scan chains after synthesis and stitches them by
placement in eight vertical strips, each chain with its ``scan_in`` and
``scan_out`` above its own strip. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks shift at 10 ns. Each chain links QN to
SI, so every chain inverts.

Chain 0 starts with the 242 flops on ``clk_ring``, and the lockup latch
``scan_lockup_ring`` (DLLx1_ASAP7_75t_L, open while ``clk_ring`` is low)
hands over to its ``clk`` flops half a shift cycle late, whatever the skew
between the two trees. ``scan_in[0]`` is therefore timed on ``clk_ring``
and the other chain inputs and every output on ``clk``.

.. include:: integration_scan.rst

9 Routing Layers and Keep-outs
==============================

The block uses every layer from M1 to M9, as listed below. The abstract
obstructs M1 to M8 over the whole outline and leaves only the supply pins
on M9.

====== ============================================ ==============================
Layer  Inside the block                             For the parent
====== ============================================ ==============================
M1     followpin rails, cell pins                   obstructed
M2     followpin rails, signal routing              obstructed
M3     signal routing                               obstructed
M4     signal routing, west and east pins, macro    obstructed, pins reached from
       supply pins                                  outside on M4
M5     signal routing, north pins                   obstructed, pins reached from
                                                    outside on M5
M6, M7 signal routing, the write buses across the   obstructed
       main-macro column on M6
M8     ring sides in the margin, stack pads         obstructed
M9     supply straps (pins)                         grid lands on the straps, no
                                                    signal routing
====== ============================================ ==============================

The block must be placed in R0 with its origin at a multiple of 2.88 um in
x and 8.64 um in y. These are the least common multiples of the track
pitches of the vertical layers (M1, M3, M5, M7, M9) and of the horizontal
ones (the M2 pattern, M4, M6, M8), so every pin stays on the parent's
tracks. Placed at (20.088, 10.044) um instead, the router found no access
point for ``clk``, and at (17.280, 8.640) um every pin was routed (run
record Hand-off Views of Commit 034a432). Other orientations were not
tried.

The outline includes the 6.48 um margin that holds the ring, so the block
needs no halo of its own, and parent rows may abut it. The parent must keep
its routing channels open at the pins. The west edge carries 586 pins at a
pitch of 0.384 um (every eighth M4 track), the east edge 1,036 pins at an
average pitch of 0.216 um, and the north edge 27 pins on M5.

10 Hand-off Views
=================

``make handoff`` builds the views below into ``build/handoff``, through the
normal flow targets from a clean checkout, with a generated README.txt that
lists them. Their use in a parent is listed below.

========================= ===================================================================
File                      Use
========================= ===================================================================
amethyst_vrf.gds          merged into the chip's GDS. The macros are empty cells, and the chip
                          must supply their layout.
amethyst_vrf.v            netlist for the block's own sign-off and for gate-level simulation
                          with the macros' behavioural models
amethyst_vrf_power.v      the same netlist with supply connections, for LVS
amethyst_vrf.lef          read after the kit's technology LEF. The block is CLASS BLOCK.
amethyst_vrf_ss.lib,      timing models, one per corner, each read with its own corner
amethyst_vrf_tt.lib,      (``read_liberty -corner``). Arcs run from the clock pins with the
amethyst_vrf_ff.lib       insertion delay inside them. No input driver is counted in.
amethyst_vrf.spef         parasitics of the block's nets, one RC corner (the kit's rules)
                          used at SS, TT and FF
amethyst_vrf_func.sdc,    constraints of each mode as signed off. They name internal register
amethyst_vrf_shift.sdc    pins as references for the port budgets, so they apply only with
                          the block's netlist.
========================= ===================================================================

The timing models carry setup and hold at every input and clock to output
at every output, and no path through the block from an input to an output.
Every figure through a macro is an estimate, since the macros have a
typical view only. A parent timed with propagated clocks, the SS model for
setup and the FF model for hold sees the block as sign-off saw it. The views were read back
into OpenROAD and OpenSTA as recorded in the run record Hand-off Views of
Commit 034a432, whose section 7 reads the views of the run of commit
f50c4bc. The views of commit dc4f7bb's ECO block were read back by ``make
eco-handoff-read`` (run record Counter Patch of Release 1.1, section 6.4).
