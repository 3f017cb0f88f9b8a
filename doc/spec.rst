.. ============================================================================
.. spec.rst
.. Amethyst-VRF slice specification
.. ============================================================================

===========================
Amethyst-VRF Specification
===========================

1 Design
========

Amethyst-VRF is the vector register file slice of one execution engine of a
mobile GPU shader core. Each core has four slices and the GPU ten cores, so a
chip carries forty instances. A slice holds 256 registers of eight 32-bit
lanes for eight warps, in four banks, and runs at 1.067 GHz (937 ps) on ASAP7.

Register values in SIMT code are often uniform across lanes or affine in the
lane number (base plus lane times stride). The slice stores such a register as
a base and a stride in a small side memory, with a two-bit tag, and keeps full
vectors in a wide main memory. A compressed write never touches the main
macro, and a compressed read needs no main-macro access.

The block is one flat level, ``amethyst_vrf``, which is also the top module.
Its ports, their timing and every ordering rule visible at the ports are given
in the Amethyst-VRF Interface Description. This document gives the internal
organization, the clocking, the floorplan and the budgets that the
implementation is held to.

2 Organization
==============

2.1 Banks and memories
----------------------

Register ``r`` is stored in bank ``r[1:0]`` at row ``r[7:2]``. Each bank has
the following storage.

================ ================================ ======================================
Store            Cell                             Content
================ ================================ ======================================
main macro       fakeram7_64x256, single port     eight lanes of a full register
side macro       fakeregfile_64x64, 1R1W          base (bits 31:0) and stride (63:32)
tag table        64 x 2 flip-flops                uniform, affine or full
================ ================================ ======================================

The main macro has no write mask, so a partial write is merged before it is
written. The side macro's bit mask is tied high, since whole rows are always
written. A compressed register's main-macro row is stale. Each macro sits
behind a wrapper (``vrf_main_ram``, ``vrf_side_ram``). The kit ships no model
with the right ports, so the project's own behavioural models are used in
simulation, and in them a read of a side row at the edge that writes it
returns undefined data.

2.2 Units
---------

The units and their placement are listed below.

==================== ============================================================ =================
Unit                 Contents                                                     Region
==================== ============================================================ =================
read front           one copy of the four read ports' request registers per bank  bank stripes
bank (4)             arbitration, tag table and lookup, write grants, bypass,     bank stripes and
                     macro pin and capture registers, full or expanded select     bank channel
expansion units      EXPANDERS units of two stages (lane products, lane sums)     bank stripes
crossbar             transport registers, 4x4 select of 256 bit slices, outputs   east strip
write path (2 ports) two-entry input buffer, old-tag lookup and hazard check,     west strip and
                     old-value read, merge, affine encoder, commit                between stripes
ring                 segment on ``clk_ring``, shadow, handshakes, counters        north
==================== ============================================================ =================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, listed below with their periods in each sign-off
mode.

========== ============ ============ ============ =================================
Clock      Port         func         shift        Domain
========== ============ ============ ============ =================================
clk        ``clk``      0.937 ns     10 ns        everything but the ring segment
clk_ring   ``clk_ring`` 10 ns        10 ns        ring segment, shadow, ring reset
========== ============ ============ ============ =================================

The core clock is locked to the LPDDR5X-8533 command clock. The two clocks are
asynchronous. Each crossing is a two-flop synchronizer (``vrf_sync``) on a
level, or data that is held stable while the level that qualifies it is high
and is loaded only where the synchronized level rises (section 6). Each
crossing keeps a ``set_max_delay`` of one destination period with its hold
check removed. No clock groups or blanket false paths are used.

Wide registers that load only on an event are clocked through integrated clock
gates (``vrf_clock_gate``). In test mode every gate is open.

3.2 Resets
----------

``rst_n`` is synchronous to ``clk`` and ``rst_ring_n`` to ``clk_ring``. Each
is timed as an ordinary input and registered once (``vrf_reset_reg``) before it
fans out, and every flip-flop has a synchronous reset or none, because no ASAP7
scan flop has an asynchronous reset. Control registers are reset, and data
registers are not. The exact first and last edges of each reset are given in
the Interface Description, section 8. A reset must be held for at least four
edges of its clock.

The ring reset clears the handshake request levels, which the core then sees
fall, and it never acts on a falling level. The core's acknowledges and every
``vrf_sync`` have no reset, and the acknowledges copy the synchronized
requests in and out of core reset, so a core reset never shows the ring an
edge. In a four-state simulation these registers are unknown until the first
ring reset, which is why ``rst_n`` must wait for it after power-up (Interface
Description, section 8.3).

3.3 Modes
---------

The sign-off modes are ``func`` and ``shift``. In func, ``scan_en`` and
``test_mode`` are held at 0. In shift both are held at 1, and ``test_mode``
holds both registered resets inactive and opens every clock gate. The scan
chains are inserted by the flow after synthesis. There are eight chains,
balanced within 10% and stitched by placement. ASAP7's scan flop (SDFH) has
only an inverted output, so the chains invert. The ``clk_ring`` flops lead one
chain and hand over to ``clk`` flops through a lockup latch.

In func the chain ends still drive ``scan_out``. Each ``scan_out`` is timed
against ``clk`` in func, with the output budget of the north ports.

4 Read Pipeline
===============

4.1 Stages
----------

A read is sampled at edge E0 and its result is set at E7, for every tag and
every outcome. The work done ahead of each edge is listed below. Stages may
be rebalanced, never added, because the collectors' fixed schedule sets the
latency.

====== =============================== ==============================================
Edge   Registered at                   Work in the cycle before the edge
====== =============================== ==============================================
E0     read front, in each bank stripe bank match, winner, candidates, winner's row
E1     macro pin registers, tag table  tag lookup with commit bypass, grants of the
                                       main, side read and side write ports, rule 5
E2     macros, capture enables         macro samples its inputs, expansion-unit
                                       allocation (rule 4), side bypass data
E3     capture registers               218 ps macro access and its wire
E4     lane products, full data        k * stride for k = 0 to 7 (shifts, one add)
E5     lane sums, full result          base + k * stride
E6     transport registers (east)      full or expanded select, spread to bit slices
E7     output registers                4:1 select per bit, drive the east pins
====== =============================== ==============================================

The request registers are copied into every bank stripe, so that the E1 cycle
starts inside the stripe and the tag lookup never crosses the macro column.
Each copy holds the bank's hit and candidate masks and the winner's row, 14
flops per bank.

4.2 Bank arbitration and grants
-------------------------------

In the E1 cycle each bank finds its winner's tag with a 64:1 lookup. A
granted compressed commit to the winner's register replaces the stored tag,
so that the read sees a write that commits at the same edge. The three macro
ports are then granted as the Interface Description, section 5.5, states. The
main data register loads from the oldest full commit that is not held back,
whenever one targets the bank, so that the grant drives only the enables and
the address select. A compressed read keeps the side read port even when its
data comes by bypass.

A side read and a side write of one row at the same edge leave the macro's
read data undefined. The bank then keeps the write data in a bypass register
at E2 and the capture takes it at E3.

4.3 Expansion units
-------------------

With ``EXPANDERS`` below 4 the units are allocated in the E2 cycle from
registered flags. Unit ``u`` goes to bank ``b`` when ``u`` banks below ``b``
request a unit, and a bank is refused when at least ``EXPANDERS`` banks below
it request one. At ``EXPANDERS = 4`` bank ``b`` owns unit ``b``. A uniform
register forces the stride to 0, so every lane equals base.

5 Write Path
============

5.1 Stages
----------

Each write port is in order. Its stages are listed below, with ``a`` the
acceptance edge and ``G`` the edge at which the old-value read is granted.

===================== ===================================================================
Step                  Content
===================== ===================================================================
input buffer          head and skid entry; ``wbN_ready`` is the skid's empty flag ANDed
                      with the registered reset and the reload hold, and never
                      depends on a grant
lookup stage          hazard check against every older write in both ports, re-checked
                      every cycle while the write waits
tag lookup            partial writes only, one cycle after the check, from all four
                      bank stripes; selects the main port (full) or the side read port
old value             captured from the bank's capture register at ``G+3``; a compressed
                      old value is expanded by the port's own unit (``G+3``, ``G+4``)
merge                 lanes whose mask bit is 0 take the old value
encoding              second differences of the lanes tested for zero with one
                      carry-save row, giving the form and the stride
commit queue          a head and a tail slot; the head holds the oldest commit and
                      drives the bank requests from its flops (section 5.4)
===================== ===================================================================

The shortest times from acceptance to commit are listed below. Each port
sustains one full-mask compressed commit per edge.

=================================== ================
Write                               Commit edge
=================================== ================
full mask                           ``a+3``
partial, previous value full        ``a+8``
partial, previous value compressed  ``a+10``
=================================== ================

5.2 Ordering and age
--------------------

Every accepted write carries a 6-bit age stamp, numbered in acceptance order
with port 0 first at one edge. Write ``i`` is older than ``j`` when
``(seq_j - seq_i) mod 64`` is below 32. A starved write on one port while the
other streams can stretch the span of stamps in flight, so a write also waits
while an older write of the other port is 24 to 31 stamps behind it. That
keeps the span at 30 or less and the comparison exact.

A partial write waits for older writes to its register on both ports. A
full-mask write waits only for older writes to its register on the other
port, since its own port commits in order. The hazard check covers both input
buffers.

5.3 Starvation
--------------

The old-value read and the commit are separate requests, each with its own
refusal count. The urgent flag rises at the 16th refusal and clears on the
grant. The side write port has no refusal count, since no read uses it.

5.4 Commit queue
----------------

Each port's commit queue has two slots, a head and a tail, and the head
always holds the port's oldest commit. The commit request that goes to the
four bank stripes (valid flag, form, full flag, address, age stamp and the
256-bit data word) is read out straight from the head's flops. The data word
carries the stride of a compressed commit in bits 63 to 32, merged in when
the slot is loaded, so the side write port's word needs no selection either.
The slot moves at an edge are listed below.

============================== ================================================
State and event at the edge    Slot moves
============================== ================================================
load, head empty               head takes the write
load, head valid               tail takes the write, and keeps it only if the
                               head is not granted
grant, tail valid              head takes the tail, tail empty
grant, tail empty              head takes a write loaded at that edge, else
                               the queue is empty
============================== ================================================

A grant also sets the done register and the counter events and clears the
refusal count. A read pointer into two slots would put a 512-bit slot
selection ahead of the bank arbiters' port selects and the crossing of the
macro column, all in one cycle. After global route that was the worst setup
path of the block, at -229.7 ps at SS (run record Global Route, section 3).
With the fixed head the grant instead enables the head's clock gate, so the
late grant ends at one clock gate as well as at the valid flags. The tail's
clock gate sees registered state only. The hazard checks compare against both
slots without regard to their order.

6 Ring
======

6.1 Handshakes
--------------

Every slice adds one 228-bit segment to a daisy chain on ``clk_ring``. The
segment map and the handshake timing at the ports are given in the Interface
Description, section 7. The enables are applied in the ``clk`` domain, and
the counters count there.

Two four-phase handshakes cross from the ring to the core, one for updates and
one for captures, and the core's reload request crosses back. The registers
of ``vrf_ring`` outside the segment and the counters are listed below.

======================== ========== ============================== ==========================================
Register                 Clock      Reset                          Function
======================== ========== ============================== ==========================================
update_request_q         clk_ring   0 in ring reset                set on an idle handshake by ring_update,
                                                                   a pending update or the reload, cleared
                                                                   when the synchronized acknowledge is high
update_pending_q         clk_ring   0 in ring reset                set by ring_update on a busy handshake,
                                                                   cleared at the next idle edge, where
                                                                   it starts the handshake
capture_request_q        clk_ring   0 in ring reset                set on an idle handshake by ring_capture,
                                                                   cleared like update_request_q
shadow_q (4 bits)        clk_ring   0 in ring reset                enable bits 2 to 0 and a valid bit,
                                                                   loaded by every ring_update, idle
                                                                   handshake or not
update_ack_q             clk        none                           synchronized update request, one edge late
capture_ack_q            clk        none                           synchronized capture request, one edge late
enables_q (3 bits)       clk        all 1 in core reset            applied enables, loaded where the
                                                                   synchronized update request rises
reload_request_q         clk        1 in core reset                cleared where the enables are loaded,
                                                                   holds ``wbN_ready`` low while set
hold_stall_q (2 bits)    clk        0 in core reset                stall events of writes held for the reload
snapshot_q (225 bits)    clk, gated none                           counters and snapshot_valid, loaded where
                                                                   the synchronized capture request rises
======================== ========== ============================== ==========================================

Five ``vrf_sync`` instances carry the two requests to ``clk`` and the two
acknowledges and the reload request to ``clk_ring``. The core acts on the
rise of a synchronized request, detected against its own acknowledge, so it
needs no other edge register. The ring side needs none either. It lowers a
request once the synchronized acknowledge is high, and the segment loads the
snapshot at that same edge (request and acknowledge both high). An
acknowledge that arrives while the request is low belongs to a request that a
ring reset cleared, and loads nothing.

The write ports see the reload request at the top level. ``wbN_ready`` and the
``wbN_valid`` given to the write path are both gated with it, so nothing is
accepted before the reload. The write path's own stall flag sees the gated
valid, and ``hold_stall_q`` supplies the stall events of that time to the
counters.

6.2 Timing
----------

The timings of the Interface Description, section 7.2, follow from the
synchronizer depth. A request set at ring edge ``K`` is sampled by the first
stage at ``k`` (``k+1`` if that sample is metastable and resolves low), so the
core acts at ``k+2`` or ``k+3``, at most four ``clk`` periods (3.75 ns) after
``K``. The acknowledge therefore settles more than 6 ns before ``K+1``,
passes the ring's two stages at ``K+1`` and ``K+2``, and is seen at ``K+3``.
The falling request and acknowledge take the same path, so the acknowledge is
seen low at ``K+6``.

Every safety rule rests on the core acting within one ring period. The
shadow and the snapshot change at the earliest one ring edge after the
request that the core answers with them. This holds for a ``ring_update``
that finds the update handshake busy, which loads the shadow at ``K+1`` at
the earliest, after the core has taken it for the handshake of ``K``. That
update then waits as pending and starts its own handshake at ``K+6``, so no
separate register is needed for its value. A request that a ring reset
clears at ``K+1`` is still high for a whole ring period, so the core always
sees it. A ring reset of four edges then lets the acknowledge of that request
return low before ``X+1``. These rules hold while a ``clk_ring`` period spans
at least four ``clk`` edges, against 10.67 at the nominal periods.

A core reset starts the reload, and the ring runs it at the first idle edge.
An update whose rise the core sees at ``X`` or earlier is taken without
effect, and the next cycle starts six ring edges after it at the latest. The
reload is therefore applied no later than ``k+3`` for the sixth ring edge
after ``X``, which is 60 ns plus 3.75 ns, or 68 ``clk`` edges.

6.3 Resets
----------

The reset rules are chosen so that no reset, alone or together, shows either
side an event that nobody requested, and so that the enables set through the
ring survive a core reset.

=============================== =============================================================
Register                        Behaviour in reset
=============================== =============================================================
request levels                  cleared by a ring reset, which the core sees as a fall only
core acknowledges               always follow the synchronized request, also in core reset
synchronizers                   no reset
shadow and its valid bit        cleared by a ring reset, kept through a core reset
pending update                  cleared by a ring reset, kept through a core reset
applied enables                 all 1 in core reset, reloaded from the shadow after it
reload request                  set by a core reset, kept through a ring reset
segment                         cleared by a ring reset
counters                        cleared by a core reset, kept through a ring reset
snapshot                        written only on a capture, with snapshot_valid = not in reset
=============================== =============================================================

The ring protocol model (Amethyst-VRF Protocol Models, section 4) checks these
rules at every ratio of four ``clk`` edges or more to one ``clk_ring`` edge,
with both resets at any time and from an undefined start. It finds that an
acknowledge cleared by a core reset gives the core a second rise of a
request it has already taken, that a ring reset of one edge or a ratio of two
leaves the handshake busy at ``X+1``, and that a reload started only on the
rise of the synchronized reload request is lost when that rise falls in a
ring reset. The design starts the reload on the level, at every idle edge.
It also finds that an update which only loads the shadow while the handshake
is busy is never applied, which the pending update prevents.

7 Size
======

``EXPANDERS`` was set from the first synthesis of the full RTL, with
scan-ready flops and the RTL's clock gates, to the value nearest 50,000 cells.
The counts are listed below (run record First Synthesis and EXPANDERS).

========== ======== ======== ============
EXPANDERS  Cells    Flops    Clock gates
========== ======== ======== ============
2          51,555   13,161   80
3          54,056   13,581   82
4          55,895   13,967   84
========== ======== ======== ============

The delivered value is 2. Even that is 3% above the planned 50,000, since two
is the smallest value allowed. The delivered synthesis maps adders as
Kogge-Stone trees and maps for delay. For the frozen RTL it gives 62,209
cells at 2, of which 5,833 are buffers that the floorplan stage removes (run
record First Full Flow Run, commit 1364097). No function was cut and nothing
was added to reach a size. Placement repair, the clock tree and hold buffers add cells
after this count.

8 Floorplan
===========

8.1 Outline
-----------

The core is sized from the synthesized standard-cell area with scan flops and
the macro area, at 50% starting utilization and a height 1.5 times the width.
The outline below is that of the frozen RTL (floorplan stage of the run of
commit 1364097), and the floorplan stage derives it again on every run.

=============================== =================
Item                            Value
=============================== =================
standard cells with scan flops  8,985.9 um2
macros, 4 main and 4 side       7,160.7 um2
core area at 50%                32,337 um2
core width and height           146.772 x 220.320 um
die width and height            159.732 x 233.280 um
=============================== =================

The die adds a 6.48 um margin on each side for the supply ring. The four main
macros (33.25 x 46.80 um) stand in one column, 0.48 um apart, 188.6 um tall,
which fits the 220.3 um core with 15.8 um to spare at each end. Each main
macro's lowest output pin lies 48 nm above its edge, and abutting macros
left three M4 spacing markers there that the router could not clear, hence
the gap.

8.2 Columns
-----------

The columns follow the data flow from west to east. Widths are taken from the
LEF.

=================== ====================================================================
From west core edge Content
=================== ====================================================================
0 to 10 um          write input buffers and port registers
10 to 43.25 um      main macros, mirrored (MY) so that their pins face east, bank 0 north
43.25 to 61.3 um    bank channel of 18 um: pin registers of both macros, hold buffers
61.3 to 69.7 um     side macros (8.36 x 28.0 um, R0, pins west), each centred on its main
69.7 um to 146.3 um bank stripes (request copies, tags, arbitration, expanders), write
                    ports between them, crossbar bit slices and output registers east
=================== ====================================================================

The write buses and the read requests cross the main-macro column on M6, the
only horizontal signal layer that the macros leave free. Pins are on M4 on the
west and east edges and on M5 on the north edge. The operand pins are
interleaved by bit (``op0_data[j]`` to ``op3_data[j]`` side by side, ``j``
rising from south to north), so the crossbar is a column of 256 bit slices.
Port 0's writeback pins take the north half of the west edge, port 1's the
south half, and the read requests lie between them.

8.3 Power grid
--------------

Signals use M1 to M7. Power uses M8 (horizontal) and M9 (vertical) straps,
with followpins on M1 and M2 and via stacks down to the rails and to the
macros' M4 supply pins. M9 carries the block's supply pins. The static drop
is limited to 3% of the 0.7 V typical supply (21 mV) on each rail for the
block and the chip's grid together, since their drops add. The block uses at
most 2.5% (17.5 mV), measured with ideal sources along its M9 pins, and
leaves 0.5% to the chip.

The grid is sized from the current that each column of the floorplan draws.
The figures below are those of the sign-off power check on the workload at
TT for the frozen block of the closing run of commit dc4f7bb (101.5 mW in
all, an estimate, since the macros have only a typical model). The sign-off
drop analysis charges each macro with its Liberty power and the
specification's 8 mW or 2 mW on top, and the grid is sized to its figures.

=================== ============= ============== =====================================
Column              Power         Current        Fed by
=================== ============= ============== =====================================
west strip          3.0 mW        4.3 mA         one M9 pair
main macros         4 x 11.1 mW   4 x 15.9 mA    two M9 pairs over each macro
bank channel        6.8 mW        9.8 mA         two M9 pairs, at the ends of its rows
side macros         4 x 7.9 mW    4 x 11.3 mA    two straps of each net over each
                                                 macro, 0.8 um wide
east logic          15.7 mW       22.4 mA        M9 pairs at most 21.6 um apart
=================== ============= ============== =====================================

The side macros set the grid. Each has 19 VSS and 18 VDD supply pins on M4,
96 nm wide and 8.17 um long (0.487 ohm a square, 5.1 ohm a um), and the drop
analysis joins each pin to the macro at its centre. A strap joins a pin by a
stack from M4 to M9 of up to five columns of cuts, but pdngen gives V5 a
single cut. With the sign-off resistances (V4 and V5 11.8 ohm, V6 and V7 8.2
ohm, V8 6.3 ohm a cut) a five-column stack is therefore 18.7 ohm, 11.8 of it
in V5. With one strap of each net a VSS pin's 0.59 mA would pass one stack
and 2.8 um of M4 (14.3 ohm), about 19.5 mV (2.8%). The four straps, VSS,
VDD, VSS, VDD at a 2.4 um pitch, give each pin a stack on both sides of the
centre, and the two paths share its current:

====== ============================= ================ ========== ========= ==========
Net    Stacks from the centre        Paths            Parallel   Estimate  Sign-off
====== ============================= ================ ========== ========= ==========
VSS    -3.86 (4 columns), +0.77 um   40.0, 22.6 ohm   14.4 ohm   8.6 mV    8.4 mV
VDD    -1.63, +3.17 um               26.9, 34.8 ohm   15.2 ohm   9.5 mV    9.6 mV
====== ============================= ================ ========== ========= ==========

The sign-off column is the drop at the side macros in the closing run of
commit dc4f7bb, 1.21% on VSS and 1.37% on VDD. The straps are 0.8 um wide so
that all four lie over the pins: pdngen leaves out a 1.6 um strap closer than
about 2.4 um to the next. The group stands 0.4 um west of the macro's
centre, where pdngen keeps every via of the outer straps, and the west VSS
strap, which overhangs the pins' ends, has four columns. The stacks' cuts
stand 0.112 um apart across the stack, which makes the five-column M5 pads
0.472 um wide (M5.W.3 forbids an even multiple of the 24 nm minimum width)
and the M7 pads 0.480 um, inside M7.W.2's 640 nm. A sixth column cannot
stand: M5.W.2 allows an M5 shape at most 480 nm wide.

The main macros carry 0.26 mA a pin (15.9 mA over 61 pins) over two straps
of each net, and dropped 7.6 mV on VSS and 8.1 mV on VDD in the same run.
The rails' stacks stay two columns wide, so that their M3 to M8 pads leave
most tracks under a strap free. The bank channel's rows end at the macros'
halos, where the macros' clock buffers (BUFx12) stand, so its two pairs
stand at those ends. The block's worst points in that run were standard
cells: 10.4 mV (1.48%) on VSS at the clock buffer of bank 2's main macro,
and 11.4 mV (1.64%) on VDD at ``delaybuf_12_clk`` beside bank 1's side
macro. The block uses at most 1.64% of the 3% and leaves 1.36% to the
chip's grid.

9 Timing Budget
===============

The budgets below are for the slow corner (SS, 0.63 V, 100 C) with 5%
derates, 28 ps setup uncertainty and the scan flop's figures from the kit's
Liberty (SDFHx1 clock to QN about 97 ps at 8 fF, setup about 37 ps).

=================================== ===========================================
Path                                Budget
=================================== ===========================================
register to register                (937 - 28 - 97 - 37) / 1.05 = 738 ps
west input to register              937 - 420 - 28 - 37 = 452 ps, 430 ps derated
register to ``wbN_ready``, done     937 - 420 - 28 - 97 = 392 ps
register to east output             937 - 375 - 28 - 97 = 437 ps
macro access to capture (E2 to E3)  937 - 28 - 240 - 37 = 632 ps of wire
=================================== ===========================================

The macros have only a typical view, so they take a 10% derate at every
corner, and their 218 ps access counts as 240 ps. The E1 cycle (about 17
levels from the winner's row through the tag lookup, the grants and the tag
table's enables) and the write path's adders are the deepest logic. Each main
macro input needs about 50 ps of hold at every corner, which buffers in the
bank channel provide.

One multicycle path is declared. A write port's stage address selects the
bank whose capture registers give a partial write's old value, and it
reaches the 256 lane registers and the expander's products through a
four-way select that fans out across all four bank stripes. The address is
loaded with the write and cannot change before the merge, which comes at
least four edges later (request, grant, read and capture), so the select
paths from ``stage_addr_q`` to those registers have two cycles for setup,
with hold at the launch edge. On the routed block of commit 1364097 they
were the worst paths, at -185.7 ps before the ECO stage (run record
First Full Flow Run). A bench check (section 10.1) fails if the address
changes at the edge before a merge or product load.

10 Verification
===============

10.1 Testbench
--------------

The self-checking testbench (``amethyst_vrf_tb``) is written from the
Interface Description, and its scoreboard uses the reference model
``vrf_ref_model``, which holds the registers, their forms, the visibility
rule, the bank arbitration rules and the ring. Every run checks every output
at every edge. The runs are listed below.

=================== =====================================================================
Run                 Content
=================== =====================================================================
workload            four reads per edge on distinct banks and two compressed writes per
                    edge on distinct banks; prints the throughput and latency figures
random, seeds 1-3   full, uniform and affine writes with partial masks, reads everywhere
collide             every collision of sections 5.3, 5.4 and 6 of the interface, R2
starve              four reads every edge on every bank with writes alongside (R1)
core_reset          three core resets in full traffic, accesses at the first edge after
ring_reset          ring reset with handshakes outstanding and core traffic
enables             compress, affine and count enables through ring updates
cases               the review's failing cases and the protocol models' 17 cases
review              the second review's cases R12 and R16, and ``age_order``: three full
                    commits that wait for one main port go in age order; one case a run
                    with ``+item``
ring_cases          the second review's ring cases R13 and R14, one a run with ``+item``
=================== =====================================================================

The bench cannot override parameters, so it tests the delivered value of
``EXPANDERS`` (2). The RTL was also run through the bench at 3 and 4.

``make bench`` also binds a check into every bank
(``tb/vrf_capture_gate_check.sv``). In functional mode a bank's main or side
capture clock may pulse only at E3 of a read, one edge after that macro
sampled the read at E2. The check is judged from the edge after the first
edge in core reset. It reaches inside the design, which the sign-off bench
must not do, so it stays out of design.json and out of the sign-off runs.

It also binds a check into each write port that fails if the stage address
changes at the edge before an old-value merge or expander product load,
which the multicycle path of section 9 rests on
(``tb/vrf_merge_address_check.sv``, seen to fail with
``make bench-fault-merge-address``).

10.2 Other checks
-----------------

The Murphi models of the write ordering, the bank write pipeline and the ring
handshakes are described in Amethyst-VRF Protocol Models. A four-state Icarus
simulation shows that no control output is unknown after reset, and a scan
flush simulation shifts a pattern through every chain of the stitched
netlist.

Mutants that survive the bench are listed below with the reason no port-level
test reaches them. Each stays a known weakness. The draw is that of the
frozen RTL (commit 1364097), where 28 of 30 mutants over all modules and 19
of 20 in control logic are caught (two more control mutants are proven
equivalent by the check itself).

====== ================================================== ==========================================
Number Mutant                                             Reason
====== ================================================== ==========================================
6      age comparison threshold 32 changed to 34          stamps in flight span at most 30, so the
                                                          two thresholds never differ
10     clock gate test pin inverted (bank 3 side          test_mode is 0 in every functional run,
       capture gate)                                      and the gate then only loads a register
                                                          that no output reads in that cycle
99     side read capture enable stuck at 1 (bank 0)       loads a register that no output reads then
====== ================================================== ==========================================

The capture gating check of section 10.1 fails on mutants 10 and 99 at edge
1, in the first core reset (``make bench-faults``). The sign-off mutant check
runs only the bench of design.json, on a flattened netlist, so both still
survive there.

11 Status
=========

The RTL is frozen at commit 1364097. Its outline is that of section 8.1: a
core of 146.772 x 220.320 um and a die of 159.732 x 233.280 um, at 50%
starting utilization and a height 1.5 times the width. After the freeze an
RTL change needs a reason from a timing, scan, power or routing report, a
review, or a failing test, given in its commit.

The last change before the freeze loads the commit queue's head through a
data select on the grant, so that the grant no longer drives the head's
clock gate enable (-115.3 ps after the clock tree before, met after it).
The full run of the frozen RTL (run record Full Run of the Frozen RTL)
routed with three M4 spacing markers at the main macros' lowest output
pins, which the floorplan's macro gap of section 8.1 removes, and its worst
setup paths ran from the write ports' stage address into the merged lanes,
which section 9 declares a multicycle path. The sign-off state of each
check is listed in signoff/pending.
