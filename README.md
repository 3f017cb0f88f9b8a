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

![Routed layout of the frozen RTL](runs/flow_frozen_rtl_run.png)

## Targets and results

The figures below are measured on the commit named in each row. Timing
figures rest on the macros' typical-only views, so they are estimates.
Figures before the clock tree use ideal clocks, and figures before routing
use estimated parasitics. "Sign-off run" is the whole `signoff run` of the
routed database of commit 1364097, without its ECO (run record Full Run of
the Frozen RTL).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read operands per cycle (workload) | at least 4 | 4.000 | sign-off run, commit 1364097 |
| Compressed writes per cycle (workload) | at least 2 | 2.000 | sign-off run, commit 1364097 |
| Read latency | at most 7 cycles | 7 | sign-off run, commit 1364097 |
| Line and branch coverage | 90% | 100% and 100% | sign-off run, commit 1364097 |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95% (survivors 6, 10, 99, doc/spec.rst 10.2) | `signoff --only mutants`, commit c5bcf1c |
| Cells at first synthesis | about 50,000 | 51,555 (EXPANDERS 2); 62,209 with the delivered synthesis, 5,833 of them ABC buffers | runs/sizing.rst; run of commit 1364097 |
| Starting utilization | 50% | 49.9% | run of commit 1364097 |
| Core outline, height to width | 1.5 | 146.772 x 220.320 um (1.501) | run of commit 1364097 |
| Scan chains | 8, balanced within 10% | 8, 1,629 to 1,630 flops; scan flush passes on all 8 (13,038 flops) | run of commit 1364097 |
| SLVT share of cells | at most 25% | 0.6% (441 of 68,760) at global route | run of commit 1364097 |
| Setup WNS at placement, SS | no worse than -47 ps | -1.6 ps (TNS -5.4 ps) | run of commit 1364097 |
| Setup and hold WNS after the clock tree | 0 ps | 0.0 ps at SS, +9.7 ps at FF | run of commit 1364097 |
| Setup WNS at global route, SS | 0 ps | -106.4 ps; -55.0 ps with the multicycle path | runs of commits 1364097 and a627133 |
| Detailed route | no violation | 3 M4 markers; none with the macro gap | runs of commits 1364097 and a627133 |
| Setup and hold, routed and extracted, before ECO | 0 ps | -185.7 ps at SS, -10.2 ps at FF; -116.0 and -33.9 ps with the multicycle path | runs of commits 1364097 and a627133 |
| Port-register skew, every corner | 46.85 ps | 74.1 ps at SS | sign-off run, commit 1364097 |
| Clock pin slew at TT | 60 ps | 112.3 ps | sign-off run, commit 1364097 |
| Static IR drop, each supply | at most 3% | 2.44% (estimate: macro power from the specification's figures) | sign-off run, commit 1364097 |
| Power at TT, workload activity | none | 101.5 mW (estimate) | sign-off run, commit 1364097 |
| Layer RC, M2 to M7 against OpenRCX | within 5% | R within 0.1%; C within 4.0% on M3 to M7, M2 -4.5% +-1.0% (undecided, fails) | `make layer-rc`, run of commit 1364097 |
| Sign-off (routed, extracted, all modes and corners) | SIGNOFF PASS | SIGNOFF FAIL: routing, drc, slack, clocks, electrical and record miss, and gatesim, which passes with the corrected model | sign-off run, commit 1364097; `signoff --only gatesim` with commit ff29998's model; signoff/pending |

## Status

The RTL is frozen at commit 1364097. The outline is a core of 146.772 x
220.320 um and a die of 159.732 x 233.280 um (50% starting utilization,
height 1.5 times the width). After the freeze an RTL change needs a reason
from a report, a review or a failing test.

Closed: the interface description and specification (doc/), the design
review table with the second review's cases, the Murphi protocol models, the
full-size RTL and its self-checking testbench with reference model and
directed review cases, the constraints by mode, the technology set-up
generated from the kit, scan insertion and stitching by clock gate and
placement, every flow stage from synthesis through detailed route, the
hand-off views and the GDS. The ECO stage has not yet completed on the
block.

Open: the design is **not signed off**. The whole sign-off run of the routed
block of commit 1364097 gave SIGNOFF FAIL, with equivalence, crossings,
structure, placement, grid, IR, LVS, parasitics and the constraint checks
passing. Its misses, each in `signoff/pending` with its figure, are setup at
SS (-185.7 ps, write port stage address), hold at FF (-10.2 ps),
port-register skew and clock slew, max transition, three M4 spacing markers
at the main macros and 39 M7 width markers near the side macros. The
gate-level bench also failed there from the all-ones start, where the
reference model expected the ring reset one edge earlier than the interface
description allows; with the model corrected (commit ff29998), all 24
gate-level runs of both netlists of that run pass (`signoff --only
gatesim`). The ECO stage stopped with DRT-1231 in that run, after taking setup
to -31.7 ps, so the sign-off run read the routed database without it.
Committed since then and not yet routed together: the multicycle path from
the stage address (routed at a627133: setup -116.0 ps before ECO), the macro
gap (routed clean at a627133), the clock tree balancing and the ECO stage
that routes every net again. The layer RC table fails
on M2 only, where its -4.5% capacitance error is within the fit's
uncertainty of the 5% limit.

## Test command

    bash .ci/run

It installs what it needs, then runs `make ci`: the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through placement with
`signoff run --early` on the placed database, the floorplan and scan target
check, the SLVT share check, every bench run with the capture clock gating
check bound into the banks, the four-state reset check, the scan flush of
the placed netlist, and each own check and bench assertion on its bad
input.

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
| `make tech` | merged LEF and Liberty per corner, tracks, pin layers, don't-use list under build/tech |
| `make synth` ... `make detail`, `make cts`, `make groute`, `make route`, `make final` | flow stages, each saving a database under build/amethyst_vrf |
| `make views`, `make gds` | hand-off views (DEF, netlist, LEF, SPEF, SDC, Liberty for SS, TT and FF) under build/amethyst_vrf/views, and the GDS |
| `make signoff` | every result from the committed files to GDS, the own checks, the whole sign-off run into build/signoff/amethyst_vrf, and the stage margins |
| `make bench`, `make bench-faults` | every bench run in Verilator; the bench's own assertions on their bad inputs |
| `make model`, `make model-faults` | the Murphi models and their fault switches |
| `make xcheck`, `make scan-flush`, `make verify-faults` | own checks and their bad inputs |
| `make check-floorplan`, `make check-slvt`, `make check-cases` | floorplan, scan and SLVT checks |
| `make layer-rc`, `make layer-rc-fit`, `make stage-margins`, `make clock-report`, `make own-faults` | layer RC correlation against OpenRCX and its fit, stage margins against sign-off's slow corner, skew, insertion delay and utilization, each on its bad inputs (doc/flow.rst) |

The build folder `build/` may be a link to a cache folder. Stages are redone
when the content of their inputs changes.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and budgets
- doc/interface.rst: ports, timing and ordering rules at the ports
- doc/design_review.rst: faults found in the plan and their coverage
- doc/models.rst: the protocol models and what they found
- doc/flow.rst: the flow and technology set-up for the next block, the layer RC table, the stage margins and the own checks
- runs/: the run table and a record of each run that decided something
