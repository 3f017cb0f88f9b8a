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
