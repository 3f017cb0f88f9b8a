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

![Routed block, closing sign-off run of commit f50c4bc](runs/flow_closing_f50c4bc.png)

## Targets and results

The figures below come from the closing run, one `make signoff` of commit
f50c4bc on a clean clone with an empty build folder, through the ECO stage,
views, GDS, own checks and `signoff run --record` (run record Closing and
Release Run of Commit f50c4bc). Timing, power and IR figures rest on the
macros' typical-only views and the specification's macro power, so they are
estimates. Figures before the clock tree use ideal clocks, and figures
before routing use estimated parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read operands per cycle (workload) | at least 4 | 4 | closing run, f50c4bc |
| Compressed writes per cycle (workload) | at least 2 | 2 | closing run, f50c4bc |
| Read latency | at most 7 cycles | 7 | closing run, f50c4bc |
| Line and branch coverage | 90% | 100% (433 of 433) and 100% (120 of 120) | closing run, f50c4bc |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% (survivors 6, 10, 99, doc/spec.rst 10.2) | closing run, f50c4bc |
| Cells at first synthesis | about 50,000 | 51,555 (EXPANDERS 2); 62,201 with the delivered synthesis | runs/sizing.rst; closing run, f50c4bc |
| Die area | at most 37,263 um2 | 37,262 um2 (159.732 x 233.280 um) | closing run, f50c4bc |
| Starting utilization | 50% | 49.9% | closing run, f03aa4e (same floorplan) |
| Scan chains | 8, balanced within 10% | 8 of 1,628 to 1,632 flops (spread 0.2%); scan flush passes on all 8 (13,038 flops) | closing run, f50c4bc |
| SLVT share of cells | at most 25% | 4.2% (2,982 of 71,436) after the ECO | closing run, f50c4bc |
| Setup WNS at placement, SS | no worse than -47 ps | +45.8 ps | closing run, f50c4bc |
| Setup and hold WNS after the clock tree | 0 ps | -19.8 ps at SS (one clock gate enable), +9.8 ps at FF | closing run, f50c4bc |
| Setup WNS at global route, SS | 0 ps | -16.2 ps on the same enable, no overflow | closing run, f50c4bc |
| Detailed route | no violation | 0 at the routed stage; the ECO router's report lists 221 markers that sign-off's routing check does not find | closing run, f50c4bc |
| Setup and hold, routed and extracted, before ECO | 0 ps | -12.7 ps at SS (within the ECO's 80 ps budget); hold +3.2 ps at FF | closing run, f50c4bc |
| Setup and hold, sign-off, every mode and corner | 0 ps | setup +11.4 ps at SS, hold +7.9 ps at FF | closing run, f50c4bc |
| Port-register skew, every corner | 46.85 ps | 26.4 ps at SS | closing run, f50c4bc |
| Clock pin slew at TT | 60 ps | 43.5 ps, no pin over | closing run, f50c4bc |
| Max transition | 320 ps | 289 ps at SS, no pin over | closing run, f50c4bc |
| DRC (sign-off deck, 77 windows) | no judged marker | none | closing run, f50c4bc |
| Static IR drop, each supply | at most 3% | 2.85% VSS, 2.16% VDD (estimate) | closing run, f50c4bc |
| Power at TT, workload activity | none | 102.1 mW (estimate) | closing run, f50c4bc |
| Layer RC, M2 to M7 against OpenRCX | within 5% | R within 0.1%, C within 2.1% (M7 +2.1%, M4 +1.3%) | `make layer-rc`, closing run, f50c4bc |
| Stage margins | each stage's loss within its margin | pass: 78.6 ps from placement repair to the clock tree against 130 ps, the other stages within theirs | `make stage-margins`, closing run, f50c4bc |
| Sign-off (routed, extracted, all modes and corners) | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, nothing pending | closing run, f50c4bc |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks passed, record included | `signoff run --release` on the build of the closing run, f50c4bc |

## Status

The RTL is frozen at commit 1364097, and the outline (die 159.732 x 233.280
um) is the specification's limit. After the freeze an RTL change needs a
reason from a report, a review or a failing test.

The design is **signed off**. The closing run of commit f50c4bc gave
SIGNOFF PASS with an empty pending list, and the project's own checks and
the stage margin check passed, so `make signoff` ended with exit status 0.
It met every limit that sign-off judges: timing in every mode and corner,
routing, DRC on the windows drawn, max transition and capacitance, IR drop,
clock pin slew, port-register skew, power, coverage, mutants and the bench.

### Release 1.0

Release 1.0 is commit f50c4bc. Its closing run above was judged again with
`signoff run --release` on the same build and the runs/signoff.csv that
the run wrote, and gave SIGNOFF PASS (29 checks passed, the record check
among them; frozen, antenna, rebuilt, levels and faults not applicable).
What is signed off is the block `amethyst_vrf` as built by `make signoff`
from that commit: its GDS, sign-off netlist and hand-off views, in func and
shift modes at SS, TT and FF. The commits after it hold the run's records,
the integration notes' figures, and a change of the CI recipe (commit
d92cd64, the bench and flow parts each with a job server of their own); a
clean-up stage after the ECO was added and taken out again (commits 261d403
and 3b42335). The git tag `v1.0` marks the release commit. CI stops after
the chain stage since commit 5eea58d, which changes no stage of `make
signoff`.

### The head

The flow at the head differs from the release's and is **signed off** as
well. One `make signoff` of commit 958aeb9 on a clean clone with an empty
build folder gave SIGNOFF PASS with nothing pending, its own checks and the
stage margin check passed (run record Closing Run of Commit 958aeb9, 1 h 44
min at twelve threads), the same build passed `signoff run --release` (29
checks, the record check among them), and its hand-off views were read back.
The runs/signoff.csv at the head is that run's record; release 1.0's is the
one at commit f50c4bc (tag `v1.0`). The head's flow builds a buffer tree on `scan_en`
before global placement (commit 9c71d77), which cuts that stage from 16 to 5
minutes and CI to about 14; the bank channel has two M9 pairs, one at each
end of its rows, against the static IR drop there, and the layer RC table is
refitted on a routed block of the head's flow. The ECO stage repairs hold
again on its final extraction (commit 3d4ceda) and reads the routed block's
extraction before the constraints (commit 958aeb9). Before that order, the
port budgets' reference register was chosen on a clock tree without wires;
on the head's routed block its clock arrived 14.3 ps after the one that
sign-off chooses at FF, so the ECO saw the west inputs with that much more
hold than sign-off, and the closing run of commit 9c71d77 missed hold by 2.3
ps at FF on `wb0_addr[0]` besides 6.0 ps on one scan path. In the head's
closing run sign-off found setup +23.3 ps at SS and hold +9.4 ps at FF, the
same hold figure and path as the ECO's final report, with IR drop 2.85% on
VSS and 2.16% on VDD (estimates), power 101.5 mW at TT (an estimate),
port-register skew 21.6 ps at SS and 5.3% SLVT cells. A block built from the
head has 24 M9 straps, not the 22 of release 1.0 that the integration notes
describe; release 1.0 stays the delivered block.

What stays open or unchecked is listed plainly:

| Item | Figure | Cause or reason |
|---|---|---|
| ECO router markers | 221 in the ECO's router report (13_eco.drc.rpt) of the release run; none in the closing run of commit 958aeb9 | the router stopped once on a pin without access point (DRT-1231), the flop's nets were routed again, and its later iterations did not reduce the count; sign-off's routing and DRC checks and a new router call on the written database found none; not traced further |
| ECO hold rounds' reference register | the ECO's hold rounds on its final extraction keep the port budgets' reference register chosen on the routed stage's extraction | the register is chosen when the constraints are read, and the rounds do not read them again; in the closing run of commit 958aeb9 the ECO's final hold (+9.4 ps at FF) equalled sign-off's, and the 3 ps hold guard is the margin left for a difference |
| Port budgets before the ECO | the global-route and route stages time the port paths from a reference register chosen before any parasitics are read | both stages read the constraints when they open their database; on the routed block of commit 958aeb9 such a register arrived 14.3 ps later at FF than sign-off's (run record Closing Run of Commit 958aeb9, section 3); the ECO stage, which reads the extraction first, repairs what they leave |
| DRC coverage | 77 of the die's 384 windows | sign-off draws a sample of windows; the others were not checked |
| Macro timing, power and IR | estimates | the macros have typical-only timing views, and their power is the specification's figure |
| Mutant survivors | 6, 10 and 99 | listed in doc/spec.rst 10.2 |
| CI time | 13.5 minutes for commit 3d4ceda and 14.8 for commit 9c71d77, each beside a sign-off run; 7.1 minutes for commit 958aeb9 on the machine as restarted, which ran the tools about twice as fast; 32.4 minutes alone for commit efcd57d without the scan enable tree | the 20-minute aim is met by the head's CI, whose flow has the tree and is signed off in the closing run of commit 958aeb9; without the tree, global placement's first timing-driven repair rebuilt the Steiner tree of `scan_en` (13,038 loads) at each of about 280 flop resizes, 11 of its 16 minutes |

Closed in the release run: the stage margins (the repair stage moves each
clock gate to its registers before it repairs, commit bc48f8a). Closed in
the head's closing run: the hold misses of the run of commit 9c71d77, on
one scan path after the ECO's routing and on the west inputs, which the ECO
had timed from another reference register than sign-off. Closed before: DRC
M5.W.3 on the macro stacks, the max transition after the ECO, the static IR
drop, the clock pin slew at TT, the layer RC table and the record. Also
closed: the specification, interface and design review, the protocol
models, the RTL and its self-checking testbench, the constraints by mode,
the technology set-up and its check against the kit, scan insertion and
stitching, every flow stage through the ECO, the hand-off views (`make
handoff`) and the integration notes, which give the figures of the run of
commit f50c4bc.

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`, which starts three parts side
by side, each tool at a fixed thread count and the bench and flow parts each
with a job server of their own:

- the sign-off command's lock, design, bench, coverage and mutant checks, at
  six threads
- every bench run with the capture clock gating check bound into the banks,
  the four-state reset check, and each bench assertion and the reset check on
  its bad input
- the flow through global placement and scan chain stitching at eight
  threads, with the stages and settings of `make signoff`, and a
  legalization of that placement for the checks (`flow/legalize.tcl`)

Once the block is placed, `signoff run --early` on the legalized database,
the scan flush of the chained netlist, the floorplan and scan target check,
the technology set-up against the kit's own files, and the scan flush,
floorplan, SLVT and technology checks on their bad inputs run side by side.
Repair, detailed placement and the SLVT share check run only in `make
signoff`, since SLVT cells come in with repair.

A clean clone of commit 12dd2cb, which still ran repair and detailed
placement in CI, passed alone in 30 min 36 s, 16 minutes of it in global
placement. Clean clones of commits baec5b9 and efcd57d passed in 32 min 5 s
and 32 min 25 s (the second alone), 22 minutes of each in global placement
with results identical to 12dd2cb's, so the tools' time on this machine
varies by about a third between runs. With the scan enable tree, clean
clones passed in 13 min 12 s (commit b9db2fb), 14 min 46 s (commit 9c71d77)
and 13 min 27 s (commit 3d4ceda), each beside a sign-off run. The clones
and their step times are in run record CI on a Clean Clone.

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
- doc/integration.rst: integration notes for the chip, from the routed block of commit f50c4bc
- runs/: the run table and a record of each run that decided something
