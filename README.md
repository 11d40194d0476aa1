# Mooneye-HXE

Mooneye-HXE is the gauge-link halo exchange engine of one torus dimension of a lattice QCD node.
It gathers boundary gauge links over a 512-bit AXI4 read port, compresses them to two rows of
16-bit fixed point, and exchanges them with both neighbours over four 16 Gb/s lanes with CRC-16 and
go-back-N replay. Received face links get their third row rebuilt for the staple engine, and
edge-region links are released in dimension order on the corner stream. The block is flat, in ASAP7
at a 1.0 GHz core clock, with 11 SRAM macros.

Release 1.2.1 is the first metal-only revision of the 1.2 base layers. It adds ERRORS bit 7,
START_IGNORED, which a START sets when it is ignored because a link is busy, and REVISION reads
0x00000102. Software that uses the bit reads REVISION first, since 1.2 silicon reads it as zero
(`doc/interface.rst`, Revisions). The change is `eco/revision_1_2_1.patch`, mapped onto 11 spare
cells of three groups of the signed-off 1.2 layout by the hand-written edit list
`eco/revision_1_2_1.tcl`, with no cell added, removed, moved or resized and only its 26 nets routed
again. Its release run, a clean clone of `aab1ea3` on the released 1.2 database, gave SIGNOFF PASS
from the revision's own configuration (`signoff/hxe_revision_1_2_1.toml`, 29 passed) and from its
`--release` run (30 passed), and the revision's own checks passed with the exceptions listed under
Open items. The record is `runs/release_1_2_1.rst`.

Release 1.2 is signed off, with the design and flow of commit `a669e16`, and is the base of 1.2.1.
It keeps the function, die, pins and corridors of 1.1 and takes back power and hold buffers: core
clock gating, gated branches balanced after the tree, SRAM clocks moved up the register tree, scan
chains stitched again by clock leaf, one hold repair at global route with closing rounds, a Vt swap
by setup slack, a resistance-aware global route, an ECO stage that routes the whole repaired block
again, and a last hold stage that moves logic cells on the remaining short paths to RVT
(`runs/release_1_2.rst`). Its release run was made in four clean clones at four commits, and gave
SIGNOFF PASS from `make signoff` and from `--release`, with every own check passed. A rebuild of 1.2 in one run
from one clean clone of `a669e16` gave the same layout: the frozen comparison with the released
database (`signoff/hxe_base_1_2.toml`) found no cell, connection, place or wire changed, so the
released database stays the base of record.

Release 1.1 (tag `v1.1`) was signed off with the design and flow of commit `5e18de6`
(`runs/release_1_1.rst`), and release 1.0 at commit `4d31859` (`runs/release_1_0.rst`). Each is
still buildable from its commit.

The next table sets the 1.2.1 figures beside those of release 1.2 and the goals that 1.2.1 keeps.
The 1.1 figures are in `runs/release_1_2.rst`.

| Figure | Release 1.2 (`a669e16`) | Release 1.2.1 (`aab1ea3`) | Goal |
| --- | --- | --- | --- |
| cells added, removed, moved, resized (sign-off, frozen) | | 0, 0, 0, 0 | 0 each |
| nets rerouted (sign-off, frozen) | | 26, the edit list's nets | at most the edit list's 26 |
| base layers, pins, pin order, outline, ports, clock tree (sign-off, frozen) | | unchanged | unchanged |
| power on the workload at TT (sign-off) | 85.6 mW | 85.6 mW | at most 92.0 mW |
| clock network, registers, logic, hold buffers, macros (`make power-report`) | 9.10, 10.82, 7.03, 0.08, 58.60 mW | 9.10, 10.82, 7.03, 0.08, 58.60 mW | |
| cell area (sign-off) | 8,731.9 um2 | 8,731.9 um2 | at most 9,400 um2 |
| setup at SS, func (sign-off) | +33.2 ps | +33.2 ps | at least +25 ps |
| hold at SS and FF (sign-off) | +23.4 ps, +3.8 ps | +23.4 ps, +3.8 ps | at least 0 |
| SRAM input hold at FF (`make macro-report`) | +10.7 ps | +10.7 ps | at least +7.9 ps |
| worst setup and hold of the change's own paths, SS and FF (`make eco-paths`) | | +433.4 ps SS setup, +75.2 ps FF hold | |
| core insertion, skew at SS (`make clock-report`) | 334.4 ps, 75.4 ps | 334.4 ps, 75.4 ps | at most 350 ps, 80 ps |
| core port registers at SS and FF (same) | -23.8 / +11.0 ps, -15.9 / +9.8 ps | -23.8 / +11.0 ps, -15.9 / +9.8 ps | within 25 ps |
| static IR drop (sign-off) | 2.18% (15.3 mV) | 2.18% (15.3 mV) | at most 3% |
| spares used, left (`make spare-report`) | none | 11 gates and 1 flop used; 1,808 of 1,820 spares left, 6 of 7 flops in the configuration region | |

![Routed block, signal layers M2 to M7](runs/route.png)

## Targets and results

Figures come from the 1.2.1 release run (`runs/release_1_2_1.rst`): the revision's sign-off
configuration ("sign-off") and its own checks in a clean clone of `aab1ea3`, on the revision's
database built there from the released 1.2 database. Where the layout is shared they equal the 1.2
figures (`runs/release_1_2.rst`). The figures of releases 1.1 and 1.0 are in `runs/release_1_1.rst`
and `runs/release_1_0.rst`. Timing rests on the typical-only SRAM views, so it is an estimate.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| `link_cycles` (sustained workload) | at most 8.01 | 8.0077 | sign-off, `aab1ea3` |
| bench runs | all pass | 12 of 12, and 4 more: the 2 false lock runs, START_IGNORED and the START sweep | sign-off, `aab1ea3` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, `aab1ea3` |
| mutants caught | 85% general, 70% control | 100% (30 of 30), 95% (19 of 20) with both benches | sign-off, `aab1ea3` |
| setup slack, SS 0.63 V 100 C, OCV, 30 ps | at least 0 | +33.2 ps func, +298.4 ps shift; TNS 0 at every corner | sign-off, `aab1ea3` |
| hold slack at SS and FF | at least 0 | +23.4 ps SS, +3.8 ps FF, both modes | sign-off, `aab1ea3` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met, worst slew 290.7 ps against 320 (SS) | sign-off, `aab1ea3` |
| insertion delay, every clock | at most 350 ps | core 334.4 ps, lanes 206.6 to 210.0 ps, cfg 128.2 ps (SS) | `make clock-report`, `aab1ea3` |
| skew per domain | at most 80 ps | core 75.4 ps, lanes 9.8 to 14.2 ps, cfg 7.5 ps (SS) | same |
| core port registers | within 25 ps of their mean | -23.8 / +11.0 ps at SS, -15.9 / +9.8 ps at FF | same |
| Gray bus delay | at most 500 ps | 94.2 to 138.1 ps at SS, 47.6 to 71.5 ps at FF | `make gray-report`, `aab1ea3` |
| Gray bus spread | at most 150 ps | 38.7 ps at most with clock arrivals (SS) | same |
| receive latency at a fill of 8 | at most 18 core cycles | 13 to 15, in 10 runs at fill 8 (nominal, aligned and +-100 ppm) | `make latency`, `aab1ea3` |
| scan shift through every chain | all 8 chains | pass, 8 chains (3 of 3,264 flops, 4 of 367 and 1 of 78, with the 130 spare flops, one of them used), 3,392 shifts | `make scan-sim`, `aab1ea3` |
| no unknown control output after reset | none | 0 unknowns in the RTL and in the hand-off netlist (Icarus) | `make xsim xsim-netlist`, `aab1ea3` |
| SLVT share of cells | at most 35% | 3.0% | `make cell-report`, `aab1ea3` |
| utilization | 52% at the start | 52% at the start for the design's own cells, 55.4% routed | same |
| M7 tracks kept free | a third | 2,173 of 3,319 tracks free; the 1,122 tracks of the 34 corridors unused | same |
| spare cells | about 2% of the standard-cell area | 1,820 spares in 130 groups, 187.6 um2, 2.20% of the 8,544.3 um2 of the design's own cells; every lane spare in its fence; 11 gates and 1 flop used by 1.2.1 | `make spare-report`, `106122e` |
| REVISION register | 0x0101 on releases 1.1 and 1.2, 0x0102 on 1.2.1 | reads 0x0102 (bench and spare report) | sign-off, `aab1ea3`, and `make spare-report`, `106122e` |
| abstract against 1.0 | same size, pins and free corridors | pass: same size, 1,300 pins, 34 corridors free; a moved pin, an obstructed corridor and an open M5 fail | `make abstract-check`, `aab1ea3` |
| Liberty port arcs against the block's timing | within 5 ps (the views check's tolerance) | within 0.1 ps, 1,250 output arcs and 60 setup and hold arcs at SS and FF | `make views-check`, `aab1ea3` |
| die area | at most 33,276 um2 | 32,235 um2 (212.436 x 151.740 um) | sign-off, `aab1ea3` |
| static IR drop per rail | at most 3% | 2.18% (15.3 mV) | sign-off, `aab1ea3` |
| DRC / LVS / router markers | none | 0 / pass (SRAMs as black boxes) / 0 | sign-off, `aab1ea3` |
| cells | about 48,100 after synthesis (specification) | 48,089 after synthesis, 53,519 routed | sign-off, `aab1ea3` |
| power on the workload | at most 92.0 mW (goal of 1.2) | 85.6 mW at TT, 58.6 mW of it in the 11 macros | sign-off, `aab1ea3` |
| metal-only revision 1.2.1 | SIGNOFF PASS, no cell added, removed, moved or resized, only the edit list's nets rerouted | SIGNOFF PASS (29 passed); 0 cells added, removed, moved or resized, 26 nets rerouted; base layers, pins, pin order, outline, ports and clock tree unchanged | sign-off, `aab1ea3` |
| 1.2 base rebuilt in one run | the same layout as the released database | frozen comparison 25 of 25 items, no cell or net changed; DEF and netlist byte for byte the same | `signoff/hxe_base_1_2.toml`, rebuild of `a669e16` |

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
| `make signoff` | from a clean checkout to GDS and views, then `signoff run signoff/hxe.toml` and the project's own checks, then the same for revision 1.2.1 on that layout |
| `make eco-layout eco-signoff eco-own-checks eco-power-report` | the metal-only revision 1.2.1 (`eco/revision_1_2_1.patch` and its edit list `eco/revision_1_2_1.tcl`, or another `ECO_NAME`) on `build/hxe/6_final.odb`, in `build/eco/NAME/`, with its own sign-off, own checks and power report |
| `make eco-paths eco-picture` | timing of the revision's own paths at SS and FF, and the picture of the changed region in `runs/` |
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
- The flow's own timing reads every core-clock input port 3.4 ps worse for hold at FF than
  sign-off, and output setup at SS up to 4.7 ps better (+37.9 against +33.2 ps). Its timing setup
  (`scripts/report_setup.tcl`) reads the constraints before the parasitics, so the port budgets
  count from a register chosen on a tree without wire delay (`runs/release_1_2_1.rst`, review Q8).
  The 1.2 hold stage reads the same setup, so the fix waits for the next base-layer release, and
  sign-off stays the measure of record.
- A `TX_COUNT` raised after an exchange has finished starts reads of the added links without a
  START and keeps the links busy (interface specification, Where requests meet; review Q7). A fix
  of the transmit side needs a base-layer release.
- The sign-off draw of mutants on the 1.2.1 RTL holds no mutant of the START_IGNORED logic. Six
  mutations of it, run by hand against the two new bench runs, were all caught; they are not a make
  target.
- The 1.2.1 release run built the revision in one clean clone of `aab1ea3` on the released 1.2
  database, and the rebuild of 1.2 ran in another clean clone, of `a669e16`. One checkout that
  builds both in one run (`make signoff`, which now does) was not run: a whole run takes about five
  hours. At `aab1ea3` the spare report failed on the used spare flop, whose QN drives its logic
  beside the chain; the report's fix (`106122e`) passed on the same database. The latency check's
  build was killed there for lack of memory and passed when run again in the same clone. Its new rule, that a
  free spare flop must not drive logic, has not been seen to fail on a bad input.
- One mutant survives the bench: link 1's odd deskew queue never dropping a word while searching
  (mutant 93). No port sequence in a zero-delay bench shows it. The runs tried were lane 3
  reset alone while lane 2 runs, lane 3 locking a frame later, lane 3 line delays of 0 to 9 words,
  false locks on lane 3 paired and unpaired, and the drift of the lane reset run.
- The false lock runs (`false_lock`, `false_far`) stand as a second bench in `signoff/hxe.toml`,
  since design.json holds its limit of twelve runs. They count for coverage and mutants but not at
  a release.
- Timing rests on typical-only SRAM views, with a 10% derate on their delays that does not cover
  their setup and hold times. The SRAM inputs keep +10.7 ps of hold at FF
  (`u_reconstruct.u_halo0_col2.u_macro/wd_in[49]`, `make macro-report`, `a669e16` and `aab1ea3`).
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
- The metal-only route does not see corner spacing against held wires. From 1.2.1 the router's
  checker reads the window of the changed nets after each round and the next round keeps out of each
  new marker (review Q6). The cone comparison maps only pin moves between existing cells, so a change
  with new logic needs a hand-written edit list (review E14, Q5).
