.. ============================================================================
.. eco_patch.rst
.. Counter patch of release 1.1 on the frozen routed block
.. ============================================================================

===========================================
Run Record: Counter Patch of Release 1.1
===========================================

1 Change and Method
===================

Release 1.1 turns the seven event counters into interval counters that
saturate at 2^32 - 1 and restart after every capture edge (Interface
Description of release 1.1, section 7.1). The first form of the ECO copied
the patched RTL's cones into the frozen block (run record Counter ECO of
Release 1.1). Its closing run, of commit 84e7aa3, met timing and every
check but one bound of the ECO estimate: 2,692 nets rerouted against 2,000,
since sign-off also counts the nets of the 791 removed cells. The bound was
kept, so the ECO was written again.

``eco/counters_eco.tcl`` now keeps the frozen increment and adds gates
after it (specification of release 1.1, section 12.3). The frozen next
value of each counter bit drives the counter's D pin and the snapshot bit
above it, and equals the new rule's sum except at an overflow or a capture:

- overflow = bits 31 to 3 all ones, next bit 3 low, and snapshot bit 0's
  input (~reset) high;
- snapshot D = next | overflow;
- counter D = (next | overflow) & ~capture;
- counter clock gate enable = frozen enable | capture.

An increment of at most 7 carries out of bit 31 only when bits 31 to 3 are
all ones and the low three bits carry, and bit 3 of the wrapped next value
is then low. For each counter the patch has six OR gates over the QN
outputs of bits 3 to 31, an OR4, an OR2, a NOR2 and a NAND2 to an early
term that holds ~reset, two NOR2 gates where that term meets the next
value's bit 3 (one for the snapshot bits, one for the counter bits), an
inverter of the capture, the enable's OR2, and an OR2 and an OA21 for each
of the 32 bits: 78 cells. Two buffers, placed at the frozen drivers of
~reset and of the capture, carry them to the seven counters. That is 548
cells in all. Every net the patch reads is found from a register or clock
gate pin by name: D and QN of ``count_q[*]_reg``, D of
``snapshot_q[*]_reg``, ENA of each ``u_count_gate.u_icg`` and of
``u_snapshot_gate.u_icg``. The gates that drive nothing afterwards are
swept as before, and none are found. ``eco/counters_repair.tcl`` repairs
the new cells and the nets they drive, with every start cell and every
net that a start cell drives marked don't-touch.

Before the trial sign-offs the rule, in both forms that ran, was also
compared in Python with the patched RTL's expression on 704,512 cases:
every increment of 0 to 7, with and without reset and capture, on 22,016
counter values (16 chosen ones at the edges, 20,000 drawn at random and
2,000 drawn within 64 of 2^32 - 1). That script is not kept in the
repository and was not run on a bad input; sign-off's equivalence check is
the proof.

2 Trials
========

Each trial ran the edit and the repair at eight threads on the frozen final
database of the closing run of commit 84e7aa3 (71,071 cells, +24.7 ps of
setup at SS and +10.0 ps of hold at FF), with the ECO's synthesis of that
run, and then the views and the GDS. Setup is at SS and hold at FF, on the
extraction, in ps.

============== ====== ========= ======== ======== ========================================
Script         Cells  Nets      Setup    Hold     Sign-off checks run, and the result
               added  rerouted  (ps)     (ps)
============== ====== ========= ======== ======== ========================================
commit 13f89d9 532    1,035     +24.0    +9.9     all: lvs, parasitics and routing failed
                                                  on 31 nets without wires
commit db7d853 532    1,061     +2.3     +9.8     frozen, lvs, parasitics, slack: pass
                                                  (slack +2.3 ps)
commit 32314d0 546    not run   +24.1    +10.0    none: repair stopped with RSZ-3006
                                (edit)   (edit)
commit 4010c62 548    1,076     +24.1    +10.0    all: SIGNOFF PASS, 30 checks
============== ====== ========= ======== ======== ========================================

Setup and hold are the repair's last figures on its own extraction (for
commit 32314d0 those after the edit), and nets rerouted is sign-off's
figure.

The first edit named each new net as the cell that drives it, and sign-off's
netlist reader stopped on the first such pair (``Cannot add cell
\eco_counter0_count0``); nets take the suffix ``_net`` from commit 13f89d9
on.

Commit 13f89d9. The edit added 532 cells, removed none and routed 436 start
nets again, in 14 minutes, and its router ended with no violation. After the
edit, setup read -10.2 ps (TNS -132.6 ps) on paths from
``u_reset_reg.rst_n_q_reg`` to ``snapshot_q[160]``, and repair swapped 13
new cells to SLVT. Those swaps marked their nets dirty in the global
router's callback, the end of the incremental global route dropped their
detailed wires, and with no net destroyed by the script itself the repair
skipped the detailed route. The block was written with 31 nets without
wires, and its extraction, which saw no wire on them, read +24.0 ps. The
full sign-off run found them: lvs (``31 of 73111 nets open``), parasitics
(``31 of 73109 loaded nets have no or partial parasitics``) and routing
failed, and lock, size, structure, placement, crossings, grid, design,
frozen, macros, equiv, electrical, corners, slack, coverage, power, ir,
rtl, bench, exceptions, constrained, clocks and sdc passed. It was stopped
before gatesim, mutants and drc had ended. The closing run of commit
13f89d9, started beside it, was stopped in the frozen flow's global route.

Commit db7d853 routes every net left without a wire after each repair
round, and both ECO stages stop when a net with two or more pins has no
wire. That guard failed on the database of commit 13f89d9 (``31 nets have
no wire``) and passed on its edit database. With the wires in place, setup
read -0.6 ps after the first repair round, on the same reset paths: the
next value's bit 3 passes the frozen reset select, reached the overflow
through three gates and drove 64 loads. A second round swapped one more
cell, and sign-off's slack check read +2.3 ps. The closing run of commit
db7d853 was stopped in the frozen flow's detailed route.

Commit 32314d0 moved bit 3 to the last gate of the overflow and split it
in two gates of 32 loads each. After the edit the block read +24.1 ps at
SS, the frozen block's own worst path (``wb1_valid`` into port 1's head
gate), and the new cells' worst paths +38.8 ps
(``count_enable_reg`` to ``g_counter[2].count_q[29]``). Its repair then
stopped at once: ``repair_design`` tried to buffer ``capture_arrived``,
which the patch had given 14 new loads across the counters, and could not
put a buffer before the snapshot gate's kept ENA pin (RSZ-3006). The
closing run of commit 32314d0 was stopped in the frozen flow's final stage.

Commit 4010c62 takes ~reset and the capture through a buffer of its own,
placed at each frozen driver, so that each frozen net gains one load beside
its driver, and repair leaves alone every net that a start cell drives.
Its repair swapped 7 new cells to SLVT in the first round and routed the
17 nets that the swaps had left without wires, and no round on the
extraction was needed: setup +24.1 ps at SS and hold +10.0 ps at FF. The
full sign-off run of the ECO configuration on that build, at three jobs,
gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt, levels and
faults not applicable): setup +25.4 ps and hold +10.0 ps, IR drop 2.85% on
VSS and 2.16% on VDD and power 101.5 mW (estimates), mutants 90% and 95%,
branch coverage 99.2% (the saturating arm, which no run reaches), and the
ECO goals at 548 cells added, 0 removed, 0 moved, 0 resized and 1,076 nets
rerouted. Its record check compared it with runs/signoff.csv of commit
84e7aa3's closing run.

3 Closing Run of Commit 1a966fb
===============================

Commit 1a966fb holds the ECO of commit 4010c62 and the records of the
trials. ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was run once on
a clean clone of it with an empty build folder, and was not restarted. It
took 4 h 48 min (08:05:47 to 12:54:06 UTC on 2026-12-23), with a CI clone
beside it for 18 minutes and a sign-off run of the routing and lvs checks
on its frozen block for 27 minutes. A start of commit 4010c62 in an
earlier session was stopped by a restart of the machine during its ECO
repair.

3.1 Frozen block
----------------

The frozen flow gave the same block as the rebuild of commit 37c1b21 of
run record Flow Repeatability at 12 Threads through global route (70,656
cells), and parted from it in the ECO stage of ``flow/eco.tcl``. That
stage inserted 55 buffers for slew, made 877 Vt swaps and inserted 287
hold buffers (342 new cells, one size-up). Its router stopped at its second
iteration with DRT-1231 on ``u_write_path.u_port1.u_commit.tail_data_q[117]_reg/SE``,
one round gave that flop's five nets new routes, and the router then ran
its 65 iterations from 18,147 markers down to 388 at the fifth and stayed
at 388 to the end. The stage does not stop on markers that the router
leaves, and wrote the block with those 388 in its marker report (138 shorts,
134 end-of-line keep-outs, 54 recheck, 21 metal spacing, 23 end-of-line and
18 cut spacing markers, on M2 to V6). The stage took 71 minutes. The final
block has 70,998 cells and +13.8 ps of setup at SS (``wb1_valid`` into port
1's head gate, the path that binds in every run of this flow) and +8.1 ps
of hold at FF, against 71,071 cells and +24.7 ps in the closing run of
commit 84e7aa3.

Sign-off's routing, lvs and drc checks passed on that block. A script run
once on this build and not kept in the repository placed the 388 markers
in the die's 10 um windows: 149 of them lie in 37 of the 77 windows that
the sign-off run's drc draw checked, where the deck found no judged marker;
the other 239 lie in 64 windows that were not checked. The stage's
acceptance of router markers is a fault of the frozen flow, listed in the
README and left as it is.

3.2 ECO
-------

The edit added the 548 cells of section 1, removed none and routed the 436
start nets again in 17 minutes; its router report is empty. The repair
swapped the same 7 new cells to SLVT, routed the 17 nets that the swaps
left without wires, and needed no round on the extraction, in 24 minutes.
Setup and hold in ps are listed below, on the extraction.

================================ ======== ========== ========= ========
Step                             Cells    Area (um2) Setup SS  Hold FF
================================ ======== ========== ========= ========
frozen final database            70,998   10,312.0   +13.8     +8.1
after the edit                   71,546   10,365.2   +13.8     +8.1
after repair                     71,546   10,365.2   +13.8     +8.1
sign-off, every mode and corner  71,546   10,365.2   +13.6     +8.1
================================ ======== ========== ========= ========

The worst setup path at SS is the frozen block's own, and the worst path
into the new cells has +44.7 ps (``count_enable_reg`` to
``snapshot_q[94]``).

3.3 Sign-off and own checks
---------------------------

The frozen configuration gave SIGNOFF PASS with 28 checks passed. The ECO
configuration gave SIGNOFF FAIL: 26 checks passed, and size, equiv and
gatesim stopped on ``files.synth: there is no file
build/eco/amethyst_vrf/1_synth.v``. Since commit 13f89d9 no ECO stage reads
the patched RTL's synthesis, so ``make signoff`` no longer built it; the
trials of section 2 ran on build folders that held it from the closing run
of commit 84e7aa3. Commit 654d0a1 names it in ``make signoff``. The own
checks passed on both blocks (floorplan and scan targets, SLVT share 4.53%
on the ECO's netlist, X check on both RTLs, scan flush of 8 chains and
13,038 flops on both netlists, counter proof by k-induction in 10 s, clock
reports, layer RC), and so did the stage margins. ``make signoff`` ended
with exit status 2, because of the ECO configuration's verdict.

On the same build, ``make eco-synth`` then wrote the patched synthesis in
104 s, and ``signoff run signoff/amethyst_vrf_eco.toml -j 6 --record`` gave
SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and
record not applicable) in 49 minutes, beside the DRC draws and the hand-off
of section 4. Its figures are those of the table below, and size, equiv and
gatesim passed. This
completes the figures of the build, but the release asks for one
``make signoff`` that passes on both configurations unrestarted, and this
was not that run.

============================ ================= ==========================
Check                        Frozen            ECO
============================ ================= ==========================
verdict                      SIGNOFF PASS      SIGNOFF PASS
checks passed                28                29
setup at SS, hold at FF      +13.1, +8.1 ps    +13.6, +8.1 ps
IR drop VSS, VDD             2.85%, 2.16%      2.85%, 2.16%
power at TT                  101.5 mW          101.5 mW
port-register skew at SS     21.3 ps           21.4 ps
clock pin slew at TT         51.9 ps           51.9 ps
mutants (all, control)       93.3%, 95%        90%, 95%
branch coverage              100%              99.2%
frozen table                 not applicable    6 of 6 items, 0 changes
cells added, removed         not applicable    548, 0
cells moved, resized         not applicable    0, 0
nets rerouted                not applicable    1,067 (bound 2,000)
============================ ================= ==========================

IR drop and power are estimates, since the macros' power is the
specification's figure.

4 Release Bars, DRC Draws and Hand-off
======================================

After the sign-off run of section 3.3, ``signoff run
signoff/amethyst_vrf_eco.toml --release -j 8`` on the same build gave
SIGNOFF PASS with 30 checks passed, among them the record check (19 of 19
items) against the runs/signoff.csv that ``make signoff`` wrote for the
frozen configuration and the run of section 3.3 for the ECO's, in 35
minutes (13:45 to 14:20 UTC).

Beside the sign-off run, ``make drc-draws
DRC_CONFIG=signoff/amethyst_vrf_eco.toml DRC_SEEDS="2 3 4 5" DRC_JOBS=2``
ran the drc check alone on four further draws of the ECO's GDS, each with
its own out folder, and ``scripts/drc_draws.py`` then read them with the
sign-off run's own draw:

.. code-block:: text

   draw                                 verdict  drc       windows  markers   stock  seconds
   build/signoff/amethyst_vrf_eco       PASS     pass    77 of 384         0   32723     2871
   build/signoff-drc-seed2              PARTIAL  pass    77 of 384         0   32327     3044
   build/signoff-drc-seed3              PARTIAL  pass    77 of 384         0   30742     3135
   build/signoff-drc-seed4              PARTIAL  pass    77 of 384         0   32563     3210
   build/signoff-drc-seed5              PARTIAL  pass    77 of 384         0   32321     3178
   union of 5 draws: 214 of 384 windows (55.7%), 120 checked by more than one draw
   drc_draws: PASS 5 draws

The other 170 windows were not checked.

``make eco-handoff eco-handoff-read eco-abstract-compare THREADS=4`` wrote
the ECO's hand-off folder (10 views and README.txt) and read it back, in
222 s. The LEF is CLASS BLOCK, 159.732 x 233.280 um, with 1,622 signal pin
shapes on M4, 27 on M5 and 12 of each supply on M9, and each Liberty view
has the LEF's 1,651 pins. OpenSTA on the netlist, SPEF and func
constraints gave setup +13.8 ps and hold +17.7 ps at SS and setup +197.6
ps and hold +8.1 ps at FF, within 0.2 ps of sign-off. With the ports
straight at the clock pin's edge, the models ask for up to 237.3 ps of
hold at SS and 148.2 ps at FF, the insertion delay that the integration
notes' section 4.3 asks the parent to balance. The abstract LEF of the
ECO's views equals the frozen block's byte for byte.

``make integration-tables`` on the ECO's final database wrote the pin,
supply and scan tables of the integration notes; only their run line
changed against those of commit 84e7aa3.

5 Not Checked
=============

The closing run of commit 654d0a1, which builds the patched synthesis in
``make signoff``, has not been made, so release 1.1 has no unrestarted
closing run that passes on both configurations. The counter proof covers
``vrf_counters`` alone, and the capture edge's hook-up in ``vrf_ring`` and
the patch gates in the layout rest on the bench and on sign-off's
equivalence check. No simulation reaches the saturation. The 239 router
markers of the frozen block outside the drc draw's windows were not
checked by the deck.

6 Closing Run of Commit dc4f7bb
===============================

Commit dc4f7bb puts four M9 straps over each side macro in place of one
pair (run record Static IR Drop at the Macros, section 6), and the locked
limits hold the static drop to the block's 2.5% share. Its tree holds the
ECO of commit 4010c62, the patched synthesis in ``make signoff`` (commit
654d0a1) and the document changes of commit 8028854. ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record`` was run once on a clean clone of it
with an empty build folder, and was not restarted. It took 3 h 41 min
(23:41:56 on 2026-12-23 to 03:23:03 UTC on 2026-12-24) and ended with exit
status 0. A CI clone of commit 1316204 ran beside it for 16 minutes, and a
sign-off run of the power and ir checks on its frozen block for 16 minutes.

6.1 Frozen block
----------------

With the new grid the frozen flow built a different block from the earlier
closing runs. It had 70,650 cells at global route with no overflow and
-4.4 ps of setup at SS. Detailed routing ended with no marker, and the ECO
stage of ``flow/eco.tcl`` inserted 55 buffers for slew and 343 hold
buffers, made 1,152 Vt swaps and sized 2 cells up, needed no pin access
round, and its router ended with no marker, in 31 minutes. The final block
has 71,048 cells and +21.2 ps of setup at SS (``wb1_valid`` into port 1's
head gate) and +9.6 ps of hold at FF in sign-off. The stage margins passed
(repair loss 63.7 ps against 130, clock tree 6.6 against 40, global route
4.8 against 90).

6.2 ECO
-------

The edit added the 548 cells of section 1, removed none and routed the 436
start nets again; its router ended with no marker. The repair swapped 7 new
cells to SLVT, routed the 17 nets that the swaps left without wires, and
needed no round on the extraction. The ECO's stages took 36 minutes from
the patched synthesis to its final database. Setup and hold in ps are
listed below.

================================ ======== ========== ========= ========
Step                             Cells    Area (um2) Setup SS  Hold FF
================================ ======== ========== ========= ========
frozen block, sign-off           71,048   10,314.7   +21.2     +9.6
after the edit, extraction       71,596   10,367.9   +21.8     +9.6
after repair, extraction         71,596   10,367.9   +21.8     +9.6
sign-off, every mode and corner  71,596   10,367.9   +21.6     +9.6
================================ ======== ========== ========= ========

6.3 Sign-off and own checks
---------------------------

Both configurations gave SIGNOFF PASS: the frozen one with 28 checks
passed (frozen, antenna, rebuilt, levels, faults and record not
applicable), the ECO's with 29 (antenna, rebuilt, levels, faults and record
not applicable). Each wrote its figures to runs/signoff.csv. The own checks
passed on both blocks: floorplan and scan targets, SLVT share (3.32% of the
frozen netlist, 4.91% of the ECO's), X check on both RTLs, scan flush of 8
chains and 13,038 flops on both netlists, counter proof by k-induction in 6
s, clock reports and layer RC (M2 to M7 within 2.4% of the extraction in
capacitance).

============================ ================= ==========================
Check                        Frozen            ECO
============================ ================= ==========================
verdict                      SIGNOFF PASS      SIGNOFF PASS
checks passed                28                29
setup at SS, hold at FF      +21.2, +9.6 ps    +21.6, +9.6 ps
IR drop VSS                  1.48% (10.4 mV)   1.48% (10.4 mV)
IR drop VDD                  1.64% (11.4 mV)   1.64% (11.5 mV)
power at TT                  101.5 mW          101.6 mW
port-register skew at SS     21.5 ps           21.4 ps
clock pin slew at TT         54.3 ps           54.3 ps
max transition at SS         256.9 ps          256.9 ps
mutants (all, control)       93.3%, 95%        90%, 95%
branch coverage              100%              99.2%
frozen table                 not applicable    6 of 6 items, 0 changes
cells added, removed         not applicable    548, 0
cells moved, resized         not applicable    0, 0
nets rerouted                not applicable    1,056 (bound 2,000)
============================ ================= ==========================

The IR check's worst points are standard cells: on VSS the clock buffer of
bank 2's main macro, on VDD ``delaybuf_12_clk`` east of bank 1's side
macro. The side macros themselves dropped 8.4 mV on VSS and 9.6 mV on VDD,
and the main macros 7.6 and 8.1 mV, on both blocks (the check's voltage
files). IR drop and power are estimates, since the macros' power is
the specification's figure.

6.4 Release Bars, DRC Draws and Hand-off
----------------------------------------

On the same build, ``signoff run signoff/amethyst_vrf_eco.toml --release -j
6`` gave SIGNOFF PASS with 30 checks passed, among them the record check
(19 of 19 items) against the runs/signoff.csv that ``make signoff`` wrote
for both names, in 44 minutes (03:23 to 04:07 UTC). signoff/pending held
the seven rows of the project's own (key prefix ``project:``) at that
commit, and the release bars did not count them as open items.

Beside it, ``make drc-draws DRC_CONFIG=signoff/amethyst_vrf_eco.toml
DRC_SEEDS="2 3 4 5" DRC_JOBS=2`` ran the drc check alone on four further
draws of the ECO's GDS, and ``scripts/drc_draws.py`` then read them with
the sign-off run's own draw:

.. code-block:: text

   draw                                 verdict  drc       windows  markers   stock  seconds
   build/signoff/amethyst_vrf_eco       PASS     pass    77 of 384         0   33518     2599
   build/signoff-drc-seed2              PARTIAL  pass    77 of 384         0   33862     2390
   build/signoff-drc-seed3              PARTIAL  pass    77 of 384         0   31234     2619
   build/signoff-drc-seed4              PARTIAL  pass    77 of 384         0   34189     2584
   build/signoff-drc-seed5              PARTIAL  pass    77 of 384         0   34156     2566
   union of 5 draws: 215 of 384 windows (56.0%), 121 checked by more than one draw
   drc_draws: PASS 5 draws

The other 169 windows were not checked.

``make eco-handoff eco-handoff-read eco-abstract-compare THREADS=4`` wrote
the ECO's hand-off folder (10 views and README.txt) and read it back, in
150 s. The LEF is CLASS BLOCK, 159.732 x 233.280 um, with 1,622 signal pin
shapes on M4, 27 on M5 and 13 of each supply on M9, and each Liberty view
has the LEF's 1,651 pins. OpenSTA on the netlist, SPEF and func
constraints gave setup +21.4 ps and hold +13.6 ps at SS and setup +201.0
ps and hold +9.6 ps at FF, against sign-off's +21.6, +14.4, +201.6 and +9.6
ps. With the ports straight at the clock pin's edge, the models ask for up
to 245.9 ps of hold at SS and 148.7 ps at FF, the insertion delay that the
integration notes' section 4.3 asks the parent to balance. The abstract LEF
of the ECO's views equals the frozen block's byte for byte.

``make integration-tables RUN='commit dc4f7bb, release 1.1'`` on the ECO's
final database wrote the pin, supply and scan tables of the integration
notes. Against those of commit 1a966fb the supply table has pairs 7 and 8
of 0.8 um straps over the side macros in place of one pair, and the pin and
scan tables changed only in their run line. ``scripts/eco_picture.tcl``
drew runs/eco_patch_dc4f7bb.png.

6.5 Not Checked
---------------

The counter proof covers ``vrf_counters`` alone, and the capture edge's
hook-up in ``vrf_ring`` and the patch gates in the layout rest on the bench
and on sign-off's equivalence check. No simulation reaches the saturation.
169 of the 384 DRC windows were not checked by the deck. Whether the frozen
flow repeats this block was not tried: no second build of commit dc4f7bb
was made.
