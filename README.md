# Amethyst-VRF

Amethyst-VRF is the affine-compressed vector register file slice of a mobile
GPU shader core, for ASAP7 at 1.067 GHz (937 ps). It holds 256 registers of
eight 32-bit lanes in four banks. Registers whose lanes are uniform, or affine
in the lane number, are stored as a base and a stride in a small side macro
with a two-bit tag, and full vectors go to a 64 x 256 main macro. The slice
serves four read ports with a fixed latency of seven cycles and two
writeback ports, and carries a daisy-chained ring of enables and counters on
its own clock. The RTL, its testbench, the constraints and a Yosys and
OpenROAD Tcl flow driven by make are in this repository.

In release 1.1 the seven event counters of the ring segment are interval
counters: each saturates at 2^32 - 1 and restarts after every capture edge.
The change is an ECO on the frozen routed block. Its RTL, bench, model and
document changes are patches in eco/, which `make eco-src` applies to copies
under build/eco/src (the Interface Description and specification of release
1.1 are build/eco/src/doc/interface.rst and spec.rst), and the files in rtl/,
tb/ and doc/spec.rst and doc/interface.rst are release 1.0's.

![Routed ECO block of commit dc4f7bb, release 1.1, with the new cells in red](runs/eco_patch_dc4f7bb.png)

## Releases

| Release | Commit | Delivers | Closing run |
|---|---|---|---|
| 1.0 | f50c4bc | the block with wrapping event counters | run record Closing and Release Run of Commit f50c4bc |
| 1.1 | dc4f7bb | interval counters, as an ECO that adds gates to the frozen block built by the same commit's flow | run record Counter Patch of Release 1.1, section 6 |

Release 1.1's frozen block is built by the flow of commit dc4f7bb, which is
that of commit 958aeb9 (signed off on its own in run record Closing Run of
Commit 958aeb9) with two straps of each supply over each side macro, so that
the static drop stays within the block's 2.5% share. Commit 84e7aa3, whose
ECO copied the patched RTL's cones into the block, was the first candidate
for release 1.1, and missed the ECO's own bound on rerouted nets (run record
Counter ECO of Release 1.1, section 4); commit 1a966fb, the second, failed
the ECO configuration in its closing run for want of the patched synthesis
(run record Counter Patch of Release 1.1, section 3). Tags are not used; a release is named by
its commit.

## Targets and results

The figures below come from the closing run of commit dc4f7bb, release
1.1: one `make signoff THREADS=12 SIGNOFF_FLAGS=--record` on a clean clone
with an empty build folder, not restarted, from 23:42 UTC on 2026-12-23 to
03:23 UTC on 2026-12-24 (run record Counter Patch of Release 1.1, section
6). It built the frozen block, then the ECO on its final database, ran the
own checks on both and both sign-off configurations side by side. Timing,
power and IR figures rest on the macros' typical-only views and the
specification's macro power, so they are estimates. Earlier releases'
figures stay in their run records.

| Target | Limit | Frozen block | ECO block (release 1.1) |
|---|---|---|---|
| Read operands per cycle (workload) | at least 4 | 4 | 4 |
| Compressed writes per cycle (workload) | at least 2 | 2 | 2 |
| Read latency | at most 7 cycles | 7 | 7 |
| Line and branch coverage | 90% | 100% and 100% | 100% and 99.2% (the saturating arm, which no run reaches) |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% | 90%, 95% (survivors 6, 7, 11 and 99, specification of release 1.1, section 10.2) |
| Counter proof (k-induction) | proved | not applicable | proved in 6 s, and fails on its four bad inputs (`make eco-formal`, `make eco-formal-faults`) |
| Die area | at most 37,263 um2 | 37,262 um2 | 37,262 um2, outline unchanged |
| Cells | about 50,000 at synthesis | 56,104 at synthesis (buffers and ties aside), 71,048 placed | 71,596 placed (548 added, none removed, moved or resized) |
| Scan chains | 8, balanced within 10% | 8 of 1,629 to 1,630 flops, flush passes | the same chains, flush passes on the ECO's netlist |
| SLVT share of cells | at most 25% | 3.3% at detailed placement | 4.9% (3,518 of 71,596) |
| Setup and hold, sign-off, every mode and corner | 0 ps | +21.2 ps at SS, +9.6 ps at FF | +21.6 ps at SS, +9.6 ps at FF |
| Port-register skew | 46.85 ps | 21.5 ps at SS | 21.4 ps at SS |
| Clock pin slew at TT | 60 ps | 54.3 ps | 54.3 ps |
| Max transition | 320 ps | 256.9 ps at SS | 256.9 ps at SS |
| DRC (sign-off deck) | no judged marker | none on 77 of 384 windows | none on 77 windows; see the DRC draws below |
| Static IR drop, each supply | at most 2.5%, the block's share of 3% | 1.48% VSS, 1.64% VDD (estimate) | 1.48% VSS, 1.64% VDD (estimate) |
| Power at TT, workload activity | none | 101.5 mW (estimate) | 101.6 mW (estimate) |
| ECO bounds of the estimate | cells added 1,600, removed 1,000, moved 0, resized 0, nets rerouted 2,000 | not applicable | 548, 0, 0, 0, 1,056 |
| Abstract LEF | the frozen block's | not applicable | equal byte for byte |
| Own checks and stage margins | pass | pass | pass (X check, scan flush, proof, clock report, SLVT share) |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 29 checks |
| Release bars on the ECO configuration | SIGNOFF PASS with `--release` | not run | **SIGNOFF PASS**, 30 checks, the record check among them, on the same build |

## Status

The RTL is frozen at commit 1364097, and the outline (die 159.732 x 233.280
um) is the specification's limit. After the freeze an RTL change is made as
an ECO, with the frozen files left as they are.

### Release 1.1

**Release 1.1 is commit dc4f7bb.** Its `make signoff` builds the block
`amethyst_vrf` by the ECO: its GDS, sign-off netlist and hand-off views
(build/eco/handoff), in func and shift modes at SS, TT and FF. Ports, pins,
pin order, outline, macros, scan chains and clock tree are those of the
frozen block that the same `make signoff` builds, and the abstract LEF
equals the frozen block's. The change is the interval counters of the
Interface Description of release 1.1, section 7.1. Its logic was proved by
k-induction on the patched `vrf_counters`, and the bench's interval tests
fail on the wrapping RTL.

In the closing run of commit dc4f7bb both configurations gave SIGNOFF PASS,
the own checks on both blocks and the stage margins passed, and `make
signoff` ended with exit status 0. On the same build `signoff run
--release` on the ECO configuration then gave SIGNOFF PASS with 30 checks,
the record check against the runs/signoff.csv of both names among them. The static
drop is 1.48% on VSS and 1.64% on VDD, within the block's 2.5% share of the
3% limit, which the locked limits hold it to.

The hand-off views of the ECO's block were read back into OpenROAD and
OpenSTA (`make eco-handoff-read`), which gave setup +21.4 ps at SS and hold
+9.6 ps at FF against sign-off's +21.6 and +9.6 ps, and the
abstract LEF equals the frozen block's byte for byte. The drc check alone
on four further window draws of the ECO's GDS (seeds 2 to 5) found no
judged marker, and with the sign-off run's draw they cover 215 of the 384
windows.

The misses and unchecked items that stay are listed below, and each open one
also stands as a row of the project's own in signoff/pending, with its figure
and cause.

| Item | Figure | Cause or reason |
|---|---|---|
| Router markers accepted by the frozen flow's ECO stage | none in the closing run of commit dc4f7bb; 388 in that of commit 1a966fb, where sign-off's routing, lvs and drc checks passed and 239 of them lay in windows that its drc draw did not check | `flow/eco.tcl` writes the block whatever markers its router leaves; the frozen flow is left as it is |
| Repeatability of the frozen flow | the closing run of commit 1a966fb built 70,998 cells and +13.8 ps of setup at SS where the rebuild of 37c1b21 and the closing run of 84e7aa3 built 71,071 and +24.7 ps; all three agree through global route | `flow/cts.tcl` creates the macro clock buffers in the order of Tcl handles, which are memory addresses (run record Flow Repeatability at 12 Threads), and the builds part at detailed route; the ECO finds its cones by register names only. Commit dc4f7bb's grid differs, so its block (71,048 cells) is not a repeat of these |
| DRC coverage | 77 of 384 windows in the sign-off run; with four further draws (seeds 2 to 5) on the ECO's GDS, 215 of 384 windows (56.0%) were checked, none with a judged marker | sign-off draws a sample of windows; the others were not checked |
| Macro timing, power and IR | estimates | the macros have typical-only timing views, and their power is the specification's figure |
| Mutant survivors | 6, 7, 11 and 99 of the ECO draw | 7 is a carry group term that only 2^23 events in one interval reach; the counter proof covers it; the others are release 1.0's 6, 10 and 99 (specification of release 1.1, section 10.2) |
| Saturation in simulation | not simulated | no run reaches 2^32 events; the proof covers the counters' next values |
| Counter proof's scope | `vrf_counters` alone | the hook-up of the capture edge in `vrf_ring` is covered by the bench's interval tests and by equivalence with the patched RTL, not by the proof; the patch gates in the layout rest on sign-off's equivalence of the ECO's netlist with the patched RTL's synthesis |
| Patch rule against the RTL | compared in Python on 704,512 cases before the trials | that script is not kept and was not run on a bad input (run record Counter Patch of Release 1.1, section 1) |
| Interval checks under traffic | windows of 4 edges before and 16 after a capture | events in flight at a capture may fall in either interval; the sum of successive snapshots is checked exactly |
| ECO hold rounds' reference register | the frozen ECO's hold rounds keep the port budgets' reference register chosen on the routed stage's extraction | as in release 1.0's flow; the 3 ps hold guard is the margin left for a difference |
| Port budgets before the ECO | the global-route and route stages time the port paths from a reference register chosen before any parasitics are read | as in release 1.0's flow; the ECO stage, which reads the extraction first, repairs what they leave |
| Macro supply stacks | each stack from M9 to a macro's M4 pins has a single V5 cut, 11.8 of its 18.7 ohm | pdngen builds that via so; the drop is within the share without a change (run record Static IR Drop at the Macros, section 6) |

Done for release 1.1, each in the closing run of commit dc4f7bb unless
named otherwise: the interval counter rule in the Interface Description and
specification (patches in eco/), the reference model and the interval
tests, the counter proof and its four bad inputs, the ECO's own sign-off
configuration with its design file, `[frozen]` table and bounds, the ECO as
gates added after the frozen increment, with no cell removed and no start
cell moved or resized, the ECO's bounds met (run record Counter Patch of
Release 1.1), SIGNOFF PASS on both configurations, the release bars, the
static drop within the block's 2.5% share (run record Static IR Drop at the
Macros, section 7), the own checks on both blocks, the hand-off views and
integration notes from the ECO's block, the abstract LEF unchanged, the DRC
draws, CI with the ECO's checks, the release table in place of tags, and
the repeatability of the frozen flow traced to its first differing step
(run record Flow Repeatability at 12 Threads).

Commit 87aa3eb adds one sentence to the Interface Description of release
1.1, section 4.2. On a register not written since the last core reset, the
lanes that a write's mask leaves take undefined values, which need not equal
one another or the value that a read returned. This is because the write
port's expander rebuilds the old value from the side row's stride whatever
the tag. The block is unchanged by this, so release 1.1 stays commit
dc4f7bb. The patched document is byte-equal to the edited text, and no
layout run was made for it.

### Release 1.0

Release 1.0 is commit f50c4bc, the block with wrapping event counters. Its
closing run gave SIGNOFF PASS with nothing pending, and the same build
passed `signoff run --release` (29 checks, the record check among them).
Its figures, views and integration notes are in run record Closing and
Release Run of Commit f50c4bc and at that commit. Its runs/signoff.csv is
the one at commit f50c4bc; the one at the head holds the figures of both
configurations from the build of commit dc4f7bb's closing run. The flow
of commit dc4f7bb, which builds release 1.1's frozen block, differs from
release 1.0's (a buffer tree on `scan_en`, two more M9 pairs,
four straps over each side macro in place of one pair, and an ECO
stage that reads the extraction first).

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`, which starts three parts side
by side, each tool at a fixed thread count and the bench and flow parts each
with a job server of their own:

- the sign-off command's lock, design, bench, coverage and mutant checks at
  six threads, on the frozen configuration and then on the ECO's, whose RTL,
  bench and model are the patched copies that `make eco-src` writes
- every bench run with the capture clock gating check bound into the banks,
  the four-state reset check, the counter proof of release 1.1 (`make
  eco-formal`), and each bench assertion, the reset check, the counter proof
  and the DRC draw summary on their bad inputs
- the flow through global placement and scan chain stitching at eight
  threads, with the stages and settings of `make signoff`, and a
  legalization of that placement for the checks (`flow/legalize.tcl`)

Once the block is placed, `signoff run --early` on the legalized database,
the scan flush of the chained netlist, the floorplan and scan target check,
the technology set-up against the kit's own files, and the scan flush,
floorplan, SLVT and technology checks on their bad inputs run side by side.
Repair, detailed placement, the SLVT share check and the ECO run only in
`make signoff`.

A clean clone of commit 1316204, which holds the grid of release 1.1,
passed in 16 min 2 s beside the clock tree and global route stages of the
closing run of commit dc4f7bb at twelve threads. One of commit 87aa3eb,
the document change above, passed alone in 17 min 18 s.
Earlier clones and their step times are in run record CI on a Clean Clone.

## Required tools

- `signoff`, the project's sign-off command; only SIGNOFF PASS is signed off.
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog 13, and
  SymbiYosys (`sby`) with Yices for the counter proof.
- `patch`, which `.ci/run` installs where it is missing.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default
  /opt/orfs/flow), used in place; no kit file is copied here.
- Rumur, for `make model` (outside CI).

## Make targets

| Target | Result |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | the frozen block to GDS and its views, the counter ECO on it to GDS and views, the own checks on both, both sign-off runs side by side into build/signoff/amethyst_vrf and build/signoff/amethyst_vrf_eco, and the stage margins; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make eco-src` | the copies of rtl/, tb/ and doc/ with the patches of eco/ applied, under build/eco/src |
| `make eco-synth`, `make eco-plan`, `make eco-edit`, `make eco-final` | the patched RTL synthesized by the frozen script, its changed cones, the ECO on the frozen final database, and its repair, under build/eco/amethyst_vrf |
| `make eco-views`, `make eco-gds`, `make eco-handoff`, `make eco-handoff-read`, `make eco-abstract-compare` | the ECO's views and GDS, its hand-off folder under build/eco/handoff read back as a parent would, and its abstract LEF against the frozen block's |
| `make eco-formal`, `make eco-formal-faults` | the counter proof on the patched `vrf_counters`, and on its four bad inputs |
| `make eco-own-checks` | X check on the patched RTL, scan flush on the ECO's netlist, counter proof, clock report and SLVT share on the ECO's block |
| `make drc-draws DRC_CONFIG=... DRC_SEEDS='2 3 4'` | the drc check alone on further window draws side by side, and the windows covered in all |
| `make signoff-early` | `signoff run --early` on the placed database, into build/signoff-early |
| `make tech` | merged LEF and Liberty per corner, tracks, pin layers, don't-use list under build/tech |
| `make synth` ... `make detail`, `make cts`, `make groute`, `make route`, `make final` | frozen flow stages, each saving a database under build/amethyst_vrf |
| `make views`, `make gds` | hand-off views (DEF, netlists, abstract LEF, SPEF, SDC of each mode, Liberty for SS, TT and FF) under build/amethyst_vrf/views, and the GDS |
| `make handoff`, `make handoff-read`, `make handoff-route` | the frozen block's views a parent reads, under build/handoff; the same read back into OpenROAD and OpenSTA; the abstract routed in a parent |
| `make integration-tables RUN='...' TABLES_DB=...` | pin, supply and scan chain tables of doc/integration.rst from a final database |
| `make check-tech`, `make check-tech-faults` | the technology set-up against the kit's own files, and the check on its bad inputs |
| `make bench`, `make bench-faults` | every bench run of the frozen RTL in Verilator; the bench's own assertions on their bad inputs |
| `make model`, `make model-faults` | the Murphi models and their fault switches |
| `make xcheck`, `make scan-flush`, `make verify-faults` | own checks and their bad inputs |
| `make check-floorplan`, `make check-slvt`, `make check-cases` | floorplan, scan and SLVT checks |
| `make layer-rc`, `make layer-rc-fit`, `make stage-margins`, `make clock-report`, `make own-faults` | layer RC correlation against OpenRCX and its fit, each stage's setup loss against its margin, insertion delay, skew, clock pin slew and utilization, each on its bad inputs (doc/flow.rst) |
| `make route-picture` | a small picture of the routed block |

The build folder `build/` may be a link to a cache folder. Stages are redone
when the content of their inputs changes.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, timing and ordering rules at the ports
- doc/design_review.rst: faults found in the plan and their coverage
- doc/models.rst: the protocol models and what they found
- doc/flow.rst: the flow and technology set-up for the next block, the layer RC table, the stage margins and the own checks
- doc/integration.rst: integration notes for the chip, from the ECO block of release 1.1
- build/eco/src/doc/spec.rst and interface.rst, written by `make eco-src`: the specification and Interface Description of release 1.1
- runs/: the run table and a record of each run that decided something
