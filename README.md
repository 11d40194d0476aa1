# Mooneye-HXE

Mooneye-HXE is the gauge-link halo exchange engine of one torus dimension of a lattice QCD node.
It gathers boundary gauge links over a 512-bit AXI4 read port, compresses them to two rows of
16-bit fixed point, and exchanges them with both neighbours over four 16 Gb/s lanes with CRC-16 and
go-back-N replay. Received face links get their third row rebuilt for the staple engine, and
edge-region links are released in dimension order on the corner stream. The block is flat, in ASAP7
at a 1.0 GHz core clock, with 11 SRAM macros.

Release 1.2 is signed off, with the design and flow of commit `a669e16`. It keeps the function,
die, pins and corridors of 1.1 and takes back power and hold buffers: core clock gating (33 gates
over 4,116 flops, synthesis down from 55,847 to 48,089 cells), gated branches balanced to the
ungated registers after the tree, SRAM clocks moved up the register tree ahead of the registers that
launch into them, scan chains stitched again by clock leaf after the tree, one hold repair at global
route with margins from the measured loss between stages and closing rounds after it, a Vt swap by
setup slack, a resistance-aware global route, an ECO stage that routes the whole repaired block
again and keeps the power grid as designed, and a last hold stage that moves logic cells on the
remaining short paths to RVT without touching a wire. The release run (`runs/release_1_2.rst`) was
made in four clean clones, each starting from the databases of the one before: synthesis to the
tree stage at `d2850a4`, the stage after the tree and global route at `e5c3240`, detailed routing and
the ECO stage at `cd5d38e`, and the hold stage to sign-off at `a669e16`. Between those commits no
input of a copied stage changed. `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS (28 passed,
6 not applicable), every own check passed on the same database, and `signoff run signoff/hxe.toml
--release` gave SIGNOFF PASS (29 passed, 5 not applicable) on the same build. The trial metal-only
change, which sets REVISION to 0x0102 on that block, got SIGNOFF PASS from a whole run of its own
configuration (29 passed), with no cell added, removed, moved or resized and its 4 nets rerouted with
no marker. Later commits change only documents and run records. `signoff/pending` is empty. The
notes for chip integration are in `doc/integration.rst`.

Release 1.1 (tag `v1.1`) was signed off with the design and flow of commit `5e18de6`
(`runs/release_1_1.rst`), and release 1.0 at commit `4d31859` (`runs/release_1_0.rst`). Each is
still buildable from its commit.

The next table sets the 1.2 release figures beside those of release 1.1 and the goals of 1.2.

| Figure | Release 1.1 (`5e18de6`) | Release 1.2 (`a669e16`) | Goal of 1.2 |
| --- | --- | --- | --- |
| power on the workload at TT (sign-off) | 94.9 mW | 85.6 mW | at most 92.0 mW |
| clock network, registers, logic, hold buffers, macros (`make power-report`) | 12.96, 15.09, 7.99, 0.28, 58.61 mW | 9.10, 10.82, 7.03, 0.08, 58.60 mW | |
| cell area (sign-off) | 9,602.55 um2 | 8,731.9 um2 | at most 9,400 um2 |
| setup at SS, func (sign-off) | +37.7 ps | +33.2 ps | at least +25 ps |
| hold at FF (sign-off) | +7.9 ps | +3.8 ps | at least 0 |
| SRAM input hold at FF (`make macro-report`) | +7.9 ps | +10.7 ps | at least +7.9 ps |
| hold buffers on the routed block, ECO included (`make hold-report`) | 4,945 | 1,440 (1,285 from global route, 155 from the ECO stage) | at most 1,500 |
| core insertion, skew at SS (`make clock-report`) | 324.8 ps, 41.9 ps | 334.4 ps, 75.4 ps | at most 350 ps, 80 ps |
| core port registers at SS and FF (same) | -20.4 / +12.8 ps, -15.1 / +8.2 ps | -23.8 / +11.0 ps, -15.9 / +9.8 ps | within 25 ps |
| cells after synthesis, placed (sign-off) | 55,847, 64,347 | 48,089, 53,519 | |
| router markers left for the ECO stage | 1 | 0 | none |
| supply via stacks removed by the ECO stage | 1 | 0 | none |
| static IR drop (sign-off) | 2.22% | 2.18% (15.3 mV) | at most 3% |

![Routed block, signal layers M2 to M7](runs/route.png)

## Targets and results

Figures come from the 1.2 release run (`runs/release_1_2.rst`): the sign-off command ("sign-off")
and the own checks of its `make signoff` in a clean clone of `a669e16`, on the database described
above. The figures of releases 1.1 and 1.0 are in `runs/release_1_1.rst` and `runs/release_1_0.rst`.
Timing rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| `link_cycles` (sustained workload) | at most 8.01 | 8.0077 | sign-off, `a669e16` |
| bench runs | all pass | 12 of 12, and the 2 false lock runs | sign-off, `a669e16` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, `a669e16` |
| mutants caught | 85% general, 70% control | 100% (30 of 30), 95% (19 of 20) with both benches | sign-off, `a669e16` |
| setup slack, SS 0.63 V 100 C, OCV, 30 ps | at least 0 | +33.2 ps func, +298.4 ps shift; TNS 0 at every corner | sign-off, `a669e16` |
| hold slack at SS and FF | at least 0 | +23.4 ps SS, +3.8 ps FF, both modes | sign-off, `a669e16` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met, worst slew 290.7 ps against 320 (SS) | sign-off, `a669e16` |
| insertion delay, every clock | at most 350 ps | core 334.4 ps, lanes 206.6 to 210.0 ps, cfg 128.2 ps (SS) | `make clock-report`, `a669e16` |
| skew per domain | at most 80 ps | core 75.4 ps, lanes 9.8 to 14.2 ps, cfg 7.5 ps (SS) | same |
| core port registers | within 25 ps of their mean | -23.8 / +11.0 ps at SS, -15.9 / +9.8 ps at FF | same |
| Gray bus delay | at most 500 ps | 94.2 to 138.1 ps at SS, 47.6 to 71.5 ps at FF | `make gray-report`, `a669e16` |
| Gray bus spread | at most 150 ps | 38.7 ps at most with clock arrivals (SS) | same |
| receive latency at a fill of 8 | at most 18 core cycles | 13 to 15, in 10 runs at fill 8 (nominal, aligned and +-100 ppm) | `make latency`, `a669e16` |
| scan shift through every chain | all 8 chains | pass, 8 chains (3 of 3,264 flops, 4 of 367 and 1 of 78, with the 130 spare flops), 3,392 shifts | `make scan-sim`, `a669e16` |
| no unknown control output after reset | none | 0 unknowns in the RTL (Icarus) | `make xsim`, `a669e16` |
| SLVT share of cells | at most 35% | 3.0% | `make cell-report`, `a669e16` |
| utilization | 52% at the start | 52% at the start for the design's own cells, 55.4% routed | same |
| M7 tracks kept free | a third | 2,173 of 3,319 tracks free; the 1,122 tracks of the 34 corridors unused | same |
| spare cells | about 2% of the standard-cell area | 1,820 spares in 130 groups, 187.6 um2, 2.20% of the 8,544.3 um2 of the design's own cells; every lane spare in its fence | `make spare-report`, `a669e16` |
| REVISION register | 0x0101 on releases 1.1 and 1.2 | reads 0x0101 (bench and spare report) | sign-off and `make spare-report`, `a669e16` |
| abstract against 1.0 | same size, pins and free corridors | pass: same size, 1,300 pins, 34 corridors free; a moved pin, an obstructed corridor and an open M5 fail | `make abstract-check`, `a669e16` |
| Liberty port arcs against the block's timing | within 5 ps (the views check's tolerance) | within 0.1 ps, 1,250 output arcs and 60 setup and hold arcs at SS and FF | `make views-check`, `a669e16` |
| die area | at most 33,276 um2 | 32,235 um2 (212.436 x 151.740 um) | sign-off, `a669e16` |
| static IR drop per rail | at most 3% | 2.18% (15.3 mV) | sign-off, `a669e16` |
| DRC / LVS / router markers | none | 0 / pass (SRAMs as black boxes) / 0 | sign-off, `a669e16` |
| cells | about 48,100 after synthesis (specification) | 48,089 after synthesis, 53,519 routed | sign-off, `a669e16` |
| power on the workload | at most 92.0 mW (goal of 1.2) | 85.6 mW at TT, 58.6 mW of it in the 11 macros | sign-off, `a669e16` |
| trial metal-only change | SIGNOFF PASS, no cell changed, only its nets rerouted | SIGNOFF PASS (29 passed); 0 cells added, removed, moved or resized, 4 nets rerouted; base layers, pins, outline, ports and clock tree unchanged; REVISION reads 0x0102 | `make eco-signoff`, `a669e16` |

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
| `make route` | clock trees, global and detailed routing, the ECO on the routed database, the hold stage and fill, to `build/hxe/6_final.odb` |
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

- The core tree's skew is close to its limit: 75.4 ps at SS against 80 ps on the release block,
  since the SRAM clock pins are the earliest core sinks, and the core port registers reach -23.8 ps
  of their mean against 25 ps (`make clock-report`, `a669e16`).
- The ECO stage's repair on placement estimates is kept, with no margin, only because
  `repair_timing` crashed without it (signal 11 in `grt::GlobalRouter::addDirtyNet`).
- About one hold buffer per AXI read data input stays (382 flop inputs fed from input ports on the
  1.2 release block, 379 on 1.1): the specification gives those inputs a 0 ps minimum input delay
  against the mean arrival at the port registers, with 8 ps of hold uncertainty. The block's worst
  FF hold is on one of them, +3.8 ps from `axi_rdata[342]` (sign-off), whose path holds only an RVT
  input buffer and an RVT hold buffer, so the hold stage can do no more there.
- The flow's own timing at FF reads the input ports worse than sign-off does: on the release run's
  ECO database, -1.8 ps against sign-off's +1.6 ps on the same path before the hold stage. The
  cause, in how each models the input port, was not traced. At the SRAM inputs the two agreed.
- One mutant survives the bench: link 1's odd deskew queue never dropping a word while searching
  (mutant 93). No port sequence in a zero-delay bench shows it. The runs tried were lane 3
  reset alone while lane 2 runs, lane 3 locking a frame later, lane 3 line delays of 0 to 9 words,
  false locks on lane 3 paired and unpaired, and the drift of the lane reset run.
- The false lock runs (`false_lock`, `false_far`) stand as a second bench in `signoff/hxe.toml`,
  since design.json holds its limit of twelve runs. They count for coverage and mutants but not at
  a release.
- The four-state simulation of the synthesized netlist (`make xsim-netlist`) shows unknown
  `staple_data` bits. They come from cell models that give X for an AO21 fed a signal and its
  complement, not from the design (design review N4). It was not run on 1.2.
- Timing rests on typical-only SRAM views, with a 10% derate on their delays that does not cover
  their setup and hold times. The SRAM inputs keep +10.7 ps of hold at FF
  (`u_reconstruct.u_halo0_col2.u_macro/wd_in[49]`, `make macro-report`, `a669e16`).
- Flat timing with the chip has not been run. The block's FF hold margin of +3.8 ps is small
  against the few ps by which hold inside a block can read worse in flat timing.
- Global route's estimates still differ from the extraction. On the 1.2 release block the hold
  slack at FF lost from the end of global route to the extraction reached 17.3 ps at input ports and
  15.3 ps at SRAM inputs at p99.9 (`runs/hold_loss_1_2_release_run.txt`), so the routed block still
  needs the ECO stage: it added 156 cells, 155 of them hold buffers, and its route of the whole block
  then moved hold at FF by up to 7.1 ps, which left 30 endpoints for the hold stage.
- Global route spent about 46 of its 70 minutes in one incremental route on one thread after the
  first closing round of the release run. Locking the cells that only changed Vt might shorten it;
  that was not tried.
- The metal-only routing handles reconnections of existing cells. It was proven on the release 1.0
  database with input swaps, and on the 1.1 and 1.2 release blocks with the trial's edits. Its
  route has the same blind spot for corner spacing against held wires, which only sign-off's routing
  check covers. The cone comparison maps only pin moves between existing cells and stops on any
  other difference (design review E11, E14).
- The comment and the frozen reason in `signoff/hxe_revision_1_2.toml` still name the release 1.1
  layout, while the trial now runs on the 1.2 block; they do not change what the trial checks.
