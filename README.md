# Mooneye-HXE

Mooneye-HXE is the gauge-link halo exchange engine of one torus dimension of a lattice QCD node.
It gathers boundary gauge links over a 512-bit AXI4 read port, compresses them to two rows of
16-bit fixed point, and exchanges them with both neighbours over four 16 Gb/s lanes with CRC-16 and
go-back-N replay. Received face links get their third row rebuilt for the staple engine, and
edge-region links are released in dimension order on the corner stream. The block is flat, in ASAP7
at a 1.0 GHz core clock, with 11 SRAM macros.

Release 1.1 (tag `v1.1`) is signed off, with the design and flow of commit `5e18de6`. It adds a revision register (REVISION, 0x07, reading
0x0101), 130 groups of spare cells spread over the units' regions with their flops on the scan
chains, an abstract that obstructs M1 to M8 but the M7 corridors and pin access and keeps every pin
of 1.0 (`make abstract-check`), a global route stage that ends with its slew repair, an ECO stage
that routes only the nets it touches with every other wire held, and a metal-only change procedure
(`eco/`, `make eco-cones eco-metal-route eco-layout eco-signoff`). In a clean clone of `1c4bdfe` with
an empty build folder, `make build/hxe/6_3_route.odb` built the routed block; no input of those stages
has changed since. The checkout was pulled to `34f92c1` before the ECO stage, to `e927c67` during the
stage's second round, before its first comparison of router markers (the only part that commit
changes), and to `5e18de6` after it. `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS (28
passed, 6 not applicable), every own check passed on the same database, and `signoff run
signoff/hxe.toml --release` gave SIGNOFF PASS on the same build. The trial metal-only change, which
sets REVISION to 0x0102 on that database, got SIGNOFF PASS from a whole run of its own
configuration, with no cell added, removed, moved or resized and its 4 nets rerouted. Later commits
change only documents and run records. `signoff/pending` is empty. The run is
recorded in `runs/release_1_1.rst`, and the notes for chip integration are in `doc/integration.rst`.

Release 1.0 is commit `4d31859`, signed off at it and still buildable from it; its run is recorded
in `runs/release_1_0.rst`.

Release 1.2 is in progress on the main branch, which is not signed off. It keeps the function, die,
pins and corridors of 1.1 and adds core clock gating (33 gates over 4,116 flops, synthesis down
from 55,858 to 48,100 cells), gated branches balanced to the ungated registers after the tree, SRAM
clocks moved up the register tree ahead of the registers that launch into them, scan chains stitched
again by clock leaf after the tree, one hold repair at global route with margins from the measured
loss between stages and closing rounds after it, a Vt swap by setup slack, a resistance-aware global
route, and an ECO stage that routes the whole repaired block again and keeps the power grid as
designed. Its release runs are recorded in `runs/release_1_2.rst`. The first stopped in the ECO
stage. The second, from a clean clone of `d2850a4` to detailed routing and of `64f5598` from the ECO
stage, reached sign-off, which failed (SIGNOFF FAIL, 22 passed; equiv, rtl, gatesim, power, ir and
goals failed): the scan restitch after the tree had moved a slew buffer that also drove logic, so
one input of the logic of `u_cfg.access_address[3]` was fed from the wrong flop. `e5c3240` fixes
that and checks every logic input pin's source across the restitch. The third run, from a clean
clone of `e5c3240` with the second run's databases up to the tree, had not ended when this was
written. The next table sets the second run's figures, on a block with that one wrong connection
and not signed off, beside those of release 1.1 and the goals of 1.2; the table of targets and
results further down holds the signed-off figures of release 1.1. On that block every own check
ran, and all passed but the scan shift check and its bad case, which lacked a model of the core
tree's ICGx4 clock gates (design review G10, fixed in `6446762`) and the power report, which had no
power figure to read. The first runs are in `runs/clock_gating_1_2.rst`.

| Figure | Release 1.1 (signed off, `5e18de6`) | Second 1.2 run, not signed off (`64f5598`, sign-off and own checks) | Goal of 1.2 |
| --- | --- | --- | --- |
| power on the workload at TT | 94.9 mW | not measured: the workload fails on the final netlist | at most 92.0 mW |
| cell area | 9,602.55 um2 | 8,730.4 um2 | at most 9,400 um2 |
| setup at SS, func | +37.7 ps | +33.4 ps | at least +25 ps |
| hold at FF | +7.9 ps | +2.3 ps | at least 0, SRAM inputs at least +7.9 ps |
| core insertion, skew at SS | 324.8 ps, 41.9 ps | 334.1 ps, 75.2 ps (ECO stage database, `scripts/clock_tree.tcl`) | at most 350 ps, 80 ps |
| core port registers at SS | -20.4 / +12.8 ps | -24.1 / +14.1 ps (same) | within 25 ps |
| cells after synthesis, placed | 55,847, 64,347 | 48,089, 53,498 | |
| hold buffers on the routed block, ECO included (`make hold-report`) | 4,945 | 1,419 (1,303 from global route, 116 from the ECO stage) | at most 1,500 |
| SRAM input hold at FF (`make macro-report`) | +7.9 ps | +9.0 ps | at least +7.9 ps |
| router markers left for the ECO stage | 1 | 0 | none |
| supply via stacks removed by the ECO stage | 1 | 0 | none |

![Routed block, signal layers M2 to M7](runs/route.png)

## Targets and results

Figures come from the 1.1 release run (`runs/release_1_1.rst`): the sign-off command ("sign-off")
and the own checks of its `make signoff` at `5e18de6`, on the database described above. The figures
of release 1.0 are in `runs/release_1_0.rst`. Timing rests on the typical-only SRAM views, so it is
an estimate.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| `link_cycles` (sustained workload) | at most 8.01 | 8.0077 | sign-off, `5e18de6` |
| bench runs | all pass | 12 of 12, and the 2 false lock runs | sign-off, `5e18de6` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, `5e18de6` |
| mutants caught | 85% general, 70% control | 96.7% (29 of 30), 95% (19 of 20) with both benches; 90.0% and 80.0% by the design's own bench alone | sign-off, `5e18de6` |
| setup slack, SS 0.63 V 100 C, OCV, 30 ps | at least 0 | +37.7 ps func, +297.6 ps shift; TNS 0 at every corner | sign-off, `5e18de6` |
| hold slack at SS and FF | at least 0 | +34.8 ps SS, +7.9 ps FF, both modes | sign-off, `5e18de6` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met, worst slew 304.6 ps against 320 (SS) | sign-off, `5e18de6` |
| insertion delay, every clock | at most 350 ps | core 324.8 ps, lanes 207.7 to 217.6 ps, cfg 166.8 ps (SS) | `make clock-report`, `5e18de6` |
| skew per domain | at most 80 ps | core 41.9 ps, lanes 13.4 to 17.4 ps, cfg 12.0 ps (SS) | same |
| core port registers | within 25 ps of their mean | -20.4 / +12.8 ps at SS, -15.1 / +8.2 ps at FF | same |
| Gray bus delay | at most 500 ps | 90.5 to 130.5 ps at SS, 45.4 to 67.2 ps at FF | `make gray-report`, `5e18de6` |
| Gray bus spread | at most 150 ps | 31.1 ps at most with clock arrivals (SS) | same |
| receive latency at a fill of 8 | at most 18 core cycles | 13 to 15 (fill 7 to 9 at +-100 ppm) | `make latency`, `5e18de6` |
| scan shift through every chain | all 8 chains | pass, 8 chains (3 of 3,264 flops, 4 of 367 and 1 of 78, with the 130 spare flops), 3,392 shifts | `make scan-sim`, `5e18de6` |
| no unknown control output after reset | none | 0 unknowns in the RTL (Icarus) | `make xsim`, `5e18de6` |
| SLVT share of cells | at most 35% | 9.0% | `make cell-report`, `5e18de6` |
| utilization | 52% at the start | 52% at the start for the design's own cells, 58.2% routed | same |
| M7 tracks kept free | a third | 3,007 of 3,319 tracks free; the 1,122 tracks of the 34 corridors unused | same |
| spare cells | about 2% of the standard-cell area | 1,820 spares in 130 groups, 187.6 um2, 1.99% of the 9,414.9 um2 of the design's own cells; every lane spare in its fence | `make spare-report`, `5e18de6` |
| REVISION register | 0x0101 on release 1.1 | reads 0x0101 (bench and spare report) | sign-off and `make spare-report`, `5e18de6` |
| abstract against 1.0 | same size, pins and free corridors | pass: same size, 1,300 pins, 34 corridors free; a moved pin, an obstructed corridor and an open M5 fail | `make abstract-check`, `5e18de6` |
| Liberty port arcs against the block's timing | within 5 ps (the views check's tolerance) | within 0.1 ps, 1,250 output arcs and 60 setup and hold arcs at SS and FF | `make views-check`, `5e18de6` |
| die area | at most 33,276 um2 | 32,235 um2 (212.436 x 151.740 um) | sign-off, `5e18de6` |
| static IR drop per rail | at most 3% | 2.22% (15.5 mV) | sign-off, `5e18de6` |
| DRC / LVS / router markers | none | 0 / pass (SRAMs as black boxes) / 0 | sign-off, `5e18de6` |
| cells | about 55,700 (specification) | 55,847 after synthesis, 64,347 routed | sign-off, `5e18de6` |
| power on the workload | | 94.9 mW at TT, 58.6 mW of it in the 11 macros | sign-off, `5e18de6` |
| trial metal-only change | SIGNOFF PASS, no cell changed, only its nets rerouted | SIGNOFF PASS (29 passed); 0 cells added, removed, moved or resized, 4 nets rerouted; base layers, pins, outline, ports and clock tree unchanged | `make eco-signoff`, `5e18de6` |

## RTL

The RTL was frozen at `13e6497`. Two changes followed, each for a finding of the design review
(`doc/design_review.rst`): six multipliers in place of eight (`3301cb6`, N3, `runs/multipliers.rst`)
and the false word lock recovery (`dab11f5`, N6). With them the die shrank from 215.838 x 154.170 um
to 212.436 x 151.740 um at the same 52% starting utilization.

## Use

The tools are those installed on the build machine: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the project's sign-off command `signoff`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing test: reference model self-test, sign-off of sources and bench, flow to placement, early sign-off, floorplan check |
| `make model` | model-checks the link protocol and the transmit pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/hxe/` |
| `make route` | clock trees, global and detailed routing, the ECO on the routed database and fill, to `build/hxe/6_final.odb` |
| `make gds views` | the GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | from a clean checkout to GDS and views, then `signoff run signoff/hxe.toml` and the project's own checks |
| `make eco-cones eco-metal-route eco-reports eco-signoff` | the metal-only change of `eco/revision_1_2.patch` (or `ECO_NAME`) on `build/hxe/6_final.odb`, in `build/eco/NAME/`, with its reports and its own sign-off |
| `make hold-slack hold-loss` | hold slack at FF by endpoint class before repair, and its loss from global route to the extraction and through the ECO stage |
| `make power-report` | sign-off's power on the workload by cell group and register bank (after `make signoff`) |
| `make own-checks` | scan shift and four-state simulations, Gray bus, clock, cell, macro path, spare and hold buffer reports, latency, views, abstract and floorplan checks, the bench's case-file guard, each with its bad input |

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer outcomes.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration (abstract, clocks, resets, port budgets, scan,
  power, estimates, hand-off views).
- `doc/protocol_model.rst`: the model checks of the link protocol (`make model`).
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Release 1.2 is not released. Its second release run failed sign-off on one wrong connection that
  the scan restitch made (design review G8, fixed in `e5c3240`), so no 1.2 block is signed off, and
  `--release` and the trial metal-only change on a signed-off 1.2 block have not run. The third run
  started from the tree stage with the fix (`runs/release_1_2.rst`).
- The core tree's skew is close to its limit: 75.2 ps at SS against 80 ps on the second run's ECO
  stage database (75.5 ps on a scratch build), since the SRAM clock pins are the earliest core sinks,
  and the core port registers reach -24.1 ps of their mean against 25 ps.
- The ECO stage's repair on placement estimates is kept, with no margin, only because
  `repair_timing` crashed without it (signal 11 in `grt::GlobalRouter::addDirtyNet`).
- About one hold buffer per AXI read data input stays (381 flop inputs fed from input ports on the
  second 1.2 run's routed block, 379 on 1.1): the specification gives those inputs a 0 ps minimum input delay
  against the mean arrival at the port registers, with 8 ps of hold uncertainty.
- Two mutants survive the bench: a lane storage clock gate clocked on the falling edge (entry 6
  captures the same stable word half a lane cycle early) and link 1's odd deskew queue never dropping
  a word while searching. No port sequence in a zero-delay bench shows either. The runs tried were
  lane 3 reset alone while lane 2 runs, lane 3 locking a frame later, lane 3 line delays of 0 to 9
  words, false locks on lane 3 paired and unpaired, and the drift of the lane reset run.
- The false lock runs (`false_lock`, `false_far`) stand as a second bench in `signoff/hxe.toml`,
  since design.json holds its limit of twelve runs. They count for coverage and mutants but not at
  a release.
- The four-state simulation of the synthesized netlist (`make xsim-netlist`) shows unknown
  `staple_data` bits. They come from cell models that give X for an AO21 fed a signal and its
  complement, not from the design (design review N4).
- Timing rests on typical-only SRAM views, with a 10% derate on their delays that does not cover
  their setup and hold times. The block's worst FF hold, +7.9 ps, is at an SRAM input
  (`u_reconstruct.u_halo0_col1.u_macro/wd_in[49]`, sign-off and `make macro-report`, `5e18de6`).
- Flat timing with the chip has not been run. The block's FF hold margin of +7.9 ps is small
  against the few ps by which hold inside a block can read worse in flat timing.
- Global route's estimates still differ from the extraction. On a scratch build of the 1.2 block the
  hold slack at FF lost from the end of global route to the extraction reached 16.6 ps at input
  ports and 19.1 ps at SRAM inputs at p99.9 (`runs/hold_loss_1_2_scratch.txt`), so the routed block
  still needs the ECO stage: in the second run it added 117 cells for 115 endpoints under its 8 ps
  hold margin.
- The ECO stage routes the whole repaired block again (design review G6). In the second run that
  took 37 of the stage's 58 minutes and left no marker; the whole route moves hold slack at FF by
  up to 6.6 ps against the extraction before it (scratch build), which the 8 ps margin covers (G7).
  The crowding of input hold buffers at the east edge, where the 1.1 ECO stage removed a VDD stack,
  is not measured on 1.2.
- The metal-only routing handles reconnections of existing cells. It was proven on the release 1.0
  database with input swaps and on the 1.1 block with the trial's edits. On the second 1.2 run's
  block the trial's tie-low net of REVISION bit 0 kept 4 M2 markers against a held neighbour whose
  wire ends on the track of the tie cell's pin access (design review G9). With at least eight access
  points a pin the same route left none and the whole block no new marker, on a copy of that trial;
  the trial itself has not run again. Its route has the same blind spot for corner spacing against held wires, which only
  sign-off's routing check covers. The cone comparison maps only pin moves between existing cells
  and stops on any other difference (design review E11, E14).
