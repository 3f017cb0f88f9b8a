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

![Routed block, closing sign-off run of commit a1cb6a4](runs/flow_closing_a1cb6a4.png)

## Targets and results

The figures below come from the closing run, one `make signoff` of commit
a1cb6a4 on a clean clone with an empty build folder, through the ECO stage,
views, GDS, own checks and `signoff run --record` (run record Closing
Sign-off Run of Commit a1cb6a4). Timing, power and IR figures rest on the
macros' typical-only views and the specification's macro power, so they are
estimates. Figures before the clock tree use ideal clocks, and figures
before routing use estimated parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read operands per cycle (workload) | at least 4 | 4 | closing run, a1cb6a4 |
| Compressed writes per cycle (workload) | at least 2 | 2 | closing run, a1cb6a4 |
| Read latency | at most 7 cycles | 7 | closing run, a1cb6a4 |
| Line and branch coverage | 90% | 100% (433 of 433) and 100% (120 of 120) | closing run, a1cb6a4 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% (survivors 6, 10, 99, doc/spec.rst 10.2) | closing run, a1cb6a4 |
| Cells at first synthesis | about 50,000 | 51,555 (EXPANDERS 2); 62,201 with the delivered synthesis | runs/sizing.rst; closing run, a1cb6a4 |
| Die area | at most 37,263 um2 | 37,262 um2 (159.732 x 233.280 um) | closing run, a1cb6a4 |
| Starting utilization | 50% | 49.9% | closing run, f03aa4e (same floorplan) |
| Scan chains | 8, balanced within 10% | 8 of 1,628 to 1,632 flops (spread 0.2%); scan flush passes on all 8 (13,038 flops) | closing run, a1cb6a4 |
| SLVT share of cells | at most 25% | 5.0% (3,572 of 71,397) after the ECO | closing run, a1cb6a4 |
| Setup WNS at placement, SS | no worse than -47 ps | +96.3 ps | closing run, a1cb6a4 |
| Setup and hold WNS after the clock tree | 0 ps | -6.6 ps at SS (one clock gate enable), +9.8 ps at FF | closing run, a1cb6a4 |
| Setup WNS at global route, SS | 0 ps | +0.3 ps, no overflow | closing run, a1cb6a4 |
| Detailed route | no violation | 0 at the routed stage and 0 after the ECO stage | closing run, a1cb6a4 |
| Setup and hold, routed and extracted, before ECO | 0 ps | -22.9 ps at SS (within the ECO's 80 ps budget); hold -3.8 ps at FF | closing run, a1cb6a4 |
| Setup and hold, sign-off, every mode and corner | 0 ps | setup +24.4 ps at SS, hold +9.5 ps at FF | closing run, a1cb6a4 |
| Port-register skew, every corner | 46.85 ps | 20.3 ps at SS | closing run, a1cb6a4 |
| Clock pin slew at TT | 60 ps | 42.0 ps, no pin over | closing run, a1cb6a4 |
| Max transition | 320 ps | 261.2 ps at SS, no pin over | closing run, a1cb6a4 |
| DRC (sign-off deck, 77 windows) | no judged marker | none | closing run, a1cb6a4 |
| Static IR drop, each supply | at most 3% | 2.85% VSS, 2.16% VDD (estimate) | closing run, a1cb6a4 |
| Power at TT, workload activity | none | 102.2 mW (estimate) | closing run, a1cb6a4 |
| Layer RC, M2 to M7 against OpenRCX | within 5% | R within 0.1%, C within 1.7% (M4 +1.7%) | `make layer-rc`, closing run, a1cb6a4 |
| Stage margins | each stage's loss within its margin | fails at placement: 201.5 ps lost on one clock gate enable against 130 ps; the other stages pass | `make stage-margins`, closing run, a1cb6a4 |
| Sign-off (routed, extracted, all modes and corners) | SIGNOFF PASS | SIGNOFF FAIL on drc and electrical, each only because a pending row had nothing under it; every other check passes | closing run, a1cb6a4 |
| Sign-off of the same build, stale rows removed | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed (not a closing run) | `signoff run` with the pending file of 5fc2bf5 on the build of a1cb6a4 |

## Status

The RTL is frozen at commit 1364097, and the outline (die 159.732 x 233.280
um) is the specification's limit. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

The design is **not signed off**. The closing run of commit a1cb6a4 gave
SIGNOFF FAIL, and the stage margin check failed. The two failing sign-off
checks, drc and electrical, failed only on their pending rows, which had
been written for the misses of the run of commit f03aa4e and had nothing
under them any more; commit 5fc2bf5 removes them. Sign-off run again on the same build with that commit's
pending file gave SIGNOFF PASS (28 checks passed, the rest not applicable),
but that is not a closing run, since the build was not made from that
commit.

The block met every limit that sign-off judges in that run: timing in
every mode and corner, routing, DRC on the windows drawn, max transition
and capacitance, IR drop, clock pin slew, port-register skew, power,
coverage, mutants and the bench. One miss stayed open after that run. Its
row is out of `signoff/pending` from this README's commit on, ahead of the
first whole run with the gate move, whose record says whether it closed:

| Miss | Figure | Cause | Next step |
|---|---|---|---|
| Stage margins | 201.5 ps lost from placement repair to the clock tree against 130 ps | the tree builder moves each clock gate to its registers, up to 104 um, and the enable of write port 1's head gate gains that wire | the repair stage now moves the gates there first (commit bc48f8a), which lost 78.6 ps up to the clock tree in a trial; no whole run has been made with it |

Closed in this run: DRC M5.W.3 on the macro stacks (cut pitch 0.112 um),
the max transition after the ECO (261.2 ps, the ECO's router finished on
the kept wires), and the ECO router's markers (none). Closed before: the
static IR drop, the clock pin slew at TT, the layer RC table and the record.
Also closed: the specification, interface and design review, the protocol
models, the RTL and its self-checking testbench, the constraints by mode,
the technology set-up and its check against the kit, scan insertion and
stitching, every flow stage through the ECO, the hand-off views (`make
handoff`) and the integration notes, which give the figures of the run of
commit a1cb6a4. Release 1.0 waits for a closing run that gives SIGNOFF
PASS. The CI time is 36 to 55 minutes on a shared machine, against the
20-minute aim.

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`, which starts three parts side
by side, each tool at a fixed thread count:

- the sign-off command's lock, design, bench, coverage and mutant checks, at
  six threads
- every bench run with the capture clock gating check bound into the banks,
  the four-state reset check, and each bench assertion and the reset check on
  its bad input
- the flow through detailed placement at eight threads, with the stages and
  settings of `make signoff`

Once the block is placed, `signoff run --early` on the placed database, the
scan flush of the placed netlist, the floorplan and scan target check, the
SLVT share check, the technology set-up against the kit's own files, and the
scan flush, floorplan, SLVT and technology checks on their bad inputs run
side by side. A clean clone of commit dea54a4 passed in 36
minutes on a 15-core machine shared with other flows, against 52 minutes
for the parts one after another. Global placement takes about 20 of them
(run record CI on a Clean Clone, section 3). Clean clones of commits
6d0dac6, a1cb6a4 and 5fc2bf5 passed in 46, 38 and 55 minutes, each with a
sign-off run beside it.

## Required tools

- `signoff`, the project's sign-off command; only SIGNOFF PASS is signed off.
- Yosys with read_slang, OpenROAD, Verilator and Icarus Verilog 13.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default
  /opt/orfs/flow), used in place; no kit file is copied here.
- Rumur, for `make model` (outside CI).

## Make targets

| Target | Result |
|---|---|
| `make ci` | the CI checks above |
| `make signoff-early` | `signoff run --early` on the placed database, into build/signoff-early |
| `make tech` | merged LEF and Liberty per corner, tracks, pin layers, don't-use list under build/tech |
| `make synth` ... `make detail`, `make cts`, `make groute`, `make route`, `make final` | flow stages, each saving a database under build/amethyst_vrf |
| `make views`, `make gds` | hand-off views (DEF, netlists, abstract LEF, SPEF, SDC of each mode, Liberty for SS, TT and FF) under build/amethyst_vrf/views, and the GDS |
| `make handoff`, `make handoff-read`, `make handoff-route` | the views a parent reads, with a list of them, under build/handoff; the same read back into OpenROAD and OpenSTA; the abstract routed in a parent |
| `make integration-tables RUN='commit ...'` | pin, supply and scan chain tables of doc/integration.rst from a final database |
| `make check-tech`, `make check-tech-faults` | the technology set-up against the kit's own files, and the check on its bad inputs |
| `make signoff` | every result from the committed files to GDS, the own checks, the whole sign-off run into build/signoff/amethyst_vrf, and the stage margins; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make bench`, `make bench-faults` | every bench run in Verilator; the bench's own assertions on their bad inputs |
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
- doc/integration.rst: integration notes for the chip, from the routed block of commit a1cb6a4
- runs/: the run table and a record of each run that decided something
