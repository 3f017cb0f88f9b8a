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

![Layout after global route](runs/flow_first_full_run.png)

## Targets and results

The figures below are measured on the commit named in each row. Figures from
the flow rest on the typical-only macro views, on ideal clocks before the
clock tree and on estimated parasitics before extraction, so they are
estimates until the routed, extracted sign-off run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read operands per cycle (workload) | at least 4 | 4.000 | `signoff --only bench`, commit cd17989 |
| Compressed writes per cycle (workload) | at least 2 | 2.000 | `signoff --only bench`, commit cd17989 |
| Read latency | at most 7 cycles | 7 | `signoff --only bench`, commit cd17989 |
| Line and branch coverage | 90% | 100% and 100% (432 lines, 118 branches) | `signoff --only coverage`, commit cd17989 |
| Mutants caught (all, control) | 85%, 70% | 93%, 95% | `signoff --only mutants`, commit cd17989 |
| Cells at first synthesis | about 50,000 | 51,555 (EXPANDERS 2); 60,801 with the delivered synthesis | runs/sizing.rst; 60,801 from the run of commit cb61333 |
| Setup WNS at placement, SS, ideal clocks | no worse than -47 ps | -1.2 ps (TNS -2.0 ps) | runs/flow_first_full_run.rst, commit cb61333 |
| Setup WNS after the clock tree, SS | 0 ps | -0.4 ps (placement parasitics) | runs/flow_first_full_run.rst, commit cb61333 |
| Hold WNS after the clock tree, FF | 0 ps | +7.4 ps (placement parasitics) | runs/flow_first_full_run.rst, commit cb61333 |
| Setup WNS at global route, SS | 0 ps | -75.2 ps (TNS -17.8 ns) | runs/flow_first_full_run.rst, commit cb61333 |
| Starting utilization | 50% | 49.9% | runs/flow_first_full_run.rst, commit cb61333 |
| Core outline, height to width | 1.5 | 146.29 x 219.51 um (1.501) | runs/flow_first_full_run.rst, commit cb61333 |
| Scan chains | 8, balanced within 10% | 8, 1,645 to 1,646 flops; scan flush passes on all 8 (13,165 flops) | chain stage and `make scan-flush` on the placed netlist of the run of commit cb61333 |
| SLVT share of cells | at most 25% | 0.9% (593 of 68,247) at global route | runs/flow_first_full_run.rst, commit cb61333 |
| Detailed route | no violation | not converged, 306 violations at iteration 22 | runs/flow_first_full_run.rst, commit cb61333 |
| Sign-off (routed, extracted, all modes and corners) | SIGNOFF PASS | not run: no routed database | signoff/pending |

## Status

Closed: the interface description and specification (doc/), the design
review table with the second review's cases, the Murphi protocol models, the
full-size RTL and its self-checking testbench with reference model and
directed review cases, the constraints by mode, the technology set-up
generated from the kit, scan insertion and stitching by clock gate and
placement, the clock tree stage with the macros' clocks on the register
tree, and the flow stages through global route. The stages for detailed
route, ECO on extracted parasitics, hand-off views and GDS are written and
run by `make signoff`.

Open: the first full run (commit cb61333) did not finish detailed routing,
so there is no routed database, GDS or sign-off verdict, and the design is
**not signed off**. The RTL changed after that run (commit queue read-out
and held ring updates, commit cd17989), the rail stacks were narrowed
(commit f417572) and the technology set-up took a layer RC table fitted to
the block's extraction (doc/flow.rst). A run of the new RTL reached the
clock tree, where the commit queue's head clock gates miss setup by
115.3 ps; none of these has been routed. The RTL is not frozen. Every open
item stands in `signoff/pending` with its figure and cause.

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
