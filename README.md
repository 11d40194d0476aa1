# Mooneye-HXE

Mooneye-HXE is the gauge-link halo exchange engine of one torus dimension of a lattice QCD node.
It gathers boundary gauge links over a 512-bit AXI4 read port, compresses them to two rows of
16-bit fixed point, and exchanges them with both neighbours over four 16 Gb/s lanes with CRC-16 and
go-back-N replay. Received face links get their third row rebuilt for the staple engine, and
edge-region links are released in dimension order on the corner stream. The block is flat, in ASAP7
at a 1.0 GHz core clock, with 11 SRAM macros.

Release 3.0 is the third set of base layers. It mends one fault seen at the ports of release 2.0:
a core reset of one neighbour during an exchange with edge-region links stopped the corner release,
so the other link's far end replayed for good, and the rerun that the specification gave stored
that far end's old links as new ones. A receiver whose link goes Down during an exchange now fills
the rest of it with empty corner entries, the corner stream carries a link of twelve reals 0x8000
for each position that never came, and software runs the exchange again only once the other link
is done and the release has reached `CORNER_COUNT` (`doc/plan.rst`, Link initialisation and Corner
ordering). REVISION reads 0x00000301. The die, pins and corridors are those of 1.0.

Release 3.0 is signed off with the design and flow of `7fe9955`: SIGNOFF PASS, 28 checks passed,
and SIGNOFF PASS as a release with `--release`, 29 checks passed, record compared
(`runs/release_3_0.rst`). The layout is that of the second 3.0 layout run. Its stages up to the ECO
stage's first route ran in a clean clone of `c2cd36c` from an empty build folder, and their inputs
are the same in content at `7fe9955`. The flow is that of 2.0 with two changes. The ECO stage now
buffers a net that its own route takes over the slew limit and routes the block again (`5e2fb86`),
which the first run's route called for on the corner stream's head-register enable. The setup stage
now takes LVT cells to SLVT on paths that hold no RVT cell (`90a658e`).

Release 2.0, the second set of base layers, was signed off with the design and flow of `f7e3463`
(`runs/release_2_0.rst`). It mended seven faults seen at the ports of release 1.2.1, among them the
rule that a core reset of either end ends the exchange on the link, ERRORS bits 9:8 (LINK_DOWN) and
a `core_rst_n` of at least 20 ns (`doc/interface.rst`, Revisions).

Release 1.2.1, the metal-only revision of the 1.2 base layers that added START_IGNORED on 11 spare
cells, was signed off with the design and flow of `aab1ea3` on the released 1.2 database
(`runs/release_1_2_1.rst`), and release 1.2 with those of `a669e16` (`runs/release_1_2.rst`). The
scripts of 1.2.1 stay in `eco/` and run at `aa3ea52`. Release 1.1 (tag `v1.1`) was signed off at
`5e18de6` (`runs/release_1_1.rst`) and release 1.0 at `4d31859` (`runs/release_1_0.rst`). Each is
still buildable from its commit.

The next table sets the 3.0 figures beside those of release 2.0 and the goals that 3.0 keeps. The
picture shows the signed-off 3.0 block.

| Figure | Release 2.0 (`f7e3463`) | Release 3.0 (`7fe9955`) | Goal |
| --- | --- | --- | --- |
| power on the workload at TT (sign-off) | 86.5 mW | 86.5 mW | at most 92.0 mW |
| cell area (sign-off) | 8,902.4 um2 | 9,075.5 um2 | at most 9,400 um2 |
| cells after synthesis (sign-off) | 49,109 | 50,678 | |
| setup at SS, func (sign-off) | +34.2 ps (output), +63.5 ps (other endpoints) | +39.7 ps (output), +59.2 ps (other endpoints) | at least +25 ps |
| hold at SS and FF (sign-off) | +21.6 ps, +1.2 ps | +24.1 ps, +2.8 ps | at least 0 |
| core insertion, skew at SS (`make clock-report`) | 328.2 ps, 74.2 ps | 327.7 ps, 76.5 ps | at most 350 ps, 80 ps |
| static IR drop (sign-off) | 2.20% (15.4 mV) | 2.19% (15.4 mV) | at most 3% |
| starting utilization (`flow/floorplan.tcl`) | 50.2% (miss) | 50.7% (miss) | 52% |

![Routed block of release 3.0, signal layers M2 to M7](runs/route.png)

## Targets and results

The sources of this tree are release 3.0. Figures come from its sign-off ("sign-off") and the
project's own checks on the build of the second 3.0 layout run, in the checkout of `7fe9955`
(`runs/release_3_0.rst`). The landing-test figures are those of `3de153c`. The figures of releases
2.0, 1.2.1, 1.2, 1.1 and 1.0 are in their run records. Timing rests on the typical-only SRAM views,
so it is an estimate.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| `link_cycles` (sustained workload) | at most 8.01 | 8.0077 | sign-off, `7fe9955` |
| bench runs | all pass | 12 of 12, and 11 more in the second bench: false locks, START_IGNORED, the 2.0 repairs, the 3.0 fill | sign-off, `7fe9955`; landing test, `3de153c` |
| coverage | 90% of lines and branches | 100% (1,109 lines) and 100% (490 branches) | sign-off, `7fe9955` |
| mutants caught | 85% general, 70% control | 100% (30 of 30), 95% (19 of 20) | sign-off, `7fe9955`; landing test, `3de153c` |
| setup slack, SS 0.63 V 100 C, OCV, 30 ps | at least 0 | +39.7 ps at the outputs (`staple_data[75]`) and +59.2 ps at the other endpoints (`corner_ready` to `corner_data_out[165]`), func; +314.8 ps shift | sign-off, `7fe9955` |
| hold slack at SS and FF | at least 0 | +24.1 ps SS (`axi_rdata[115]`), +2.8 ps FF (`axi_rdata[233]`), both modes | sign-off, `7fe9955` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | all met, worst slew 304.4 ps (SS) and 298.7 ps (FF) against 320 | sign-off, `7fe9955` |
| insertion delay, every clock | at most 350 ps | core 327.7 ps, lanes 203.4 to 208.5 ps, cfg 138.6 ps (SS) | `make clock-report`, `7fe9955` |
| skew per domain | at most 80 ps | core 76.5 ps, lanes 7.3 to 26.9 ps, cfg 12.1 ps (SS); core 53.7 ps (FF) | same |
| core port registers | within 25 ps of their mean | -24.0 / +12.2 ps at SS, -15.1 / +8.7 ps at FF | same |
| Gray bus delay | at most 500 ps | 125.2 to 176.6 ps at SS, 65.0 to 82.3 ps at FF | `make gray-report`, `7fe9955` |
| Gray bus spread | at most 150 ps | 70.9 ps at most with clock arrivals (SS) | same |
| scan shift through every chain | all 8 chains | pass, 8 chains (3 of 3,302 flops, 4 of 434 and 1 of 78), 3,430 shifts | `make scan-sim`, `7fe9955` |
| no unknown control output after reset | none | 0 unknowns in the RTL and in the hand-off netlist (Icarus) | `make xsim`, `make xsim-netlist`, `7fe9955` |
| SLVT share of cells | at most 35% | 3.0% (1,677 of 56,065 cells) | `make cell-report`, `7fe9955` |
| M7 tracks kept free | a third | 2,234 of 3,319 tracks free; the 1,122 tracks of the 34 corridors unused | same |
| reconstruction rate at 6 to 12 multipliers | ceil(24 / MULTIPLIERS) cycles a link | every count at its rate, 2.000 at 12 | `make reconstruct-rate`, `7fe9955` |
| receive latency at a fill of 8 | at most 18 core cycles | 13 to 15, in 10 runs at fill 8 (nominal, aligned and +-100 ppm); a fill of 13 caught | `make latency`, `7fe9955` |
| Liberty port arcs against the block's timing | within 5 ps (the views check's tolerance) | within 0.1 ps, 1,250 output arcs and 60 setup and hold arcs at SS and FF; a 5 ps error caught | `make views-check`, `7fe9955` |
| SRAM input hold at FF | at least 0 | +9.4 ps (`u_reconstruct.u_halo1_col1.u_macro/wd_in[50]`) | `make macro-report`, `7fe9955` |
| abstract against the 1.0 pins | the same pins and corridors | 1,300 pins, 34 M7 corridors free | `make abstract-check`, `7fe9955` |
| REVISION register | 0x0301 on release 3.0 | reads 0x0301 (bench) | sign-off, `7fe9955` |
| die area | at most 33,276 um2 | 32,235 um2 (212.436 x 151.740 um) | sign-off, `7fe9955` |
| static IR drop per rail | at most 3% | 2.19% VDD (15.4 mV), 2.10% VSS | sign-off, `7fe9955` |
| DRC / LVS / router markers | none | 0 / pass (SRAMs as black boxes) / 0 | sign-off, `7fe9955` |
| cells | about 48,100 after synthesis (specification) | 50,678 after synthesis | sign-off, `7fe9955` |
| power on the workload | at most 92.0 mW (goal of 1.2) | 86.5 mW at TT | sign-off, `7fe9955` |
| starting utilization | 52% | 50.7% (miss, the die held at the 1.0 outline) | `flow/floorplan.tcl`, `c2cd36c` |

## RTL

The RTL was frozen at `13e6497`. Two changes followed, each for a finding of the design review
(`doc/design_review.rst`): six multipliers in place of eight (`3301cb6`, N3, `runs/multipliers.rst`)
and the false word lock recovery (`dab11f5`, N6). With them the die shrank from 215.838 x 154.170 um
to 212.436 x 151.740 um, sized then at 52% starting utilization. From 1.2 the chip keeps that
outline, and the smaller netlists start lower: 49.7% for 1.2 and 50.2% for 2.0, which misses the
52% target (`signoff/pending`).

Release 2.0 (`0baa83c` for the RTL, `dd79143` for the bench) mends seven faults seen at the ports of
the 1.2.1 sources (review T1 to T6 and Q7), with the protocol models run again for the two that change
the link protocol (`doc/protocol_model.rst`). Each has a bench run that fails on the 1.2.1 sources
and passes on 2.0: `register_writes`, `exchange_restart`, `nak_storm` and `word_search`, and `make
reconstruct-rate` for the rate at 12 multipliers.

Release 3.0 (`c2cd36c` for the RTL) mends the stop of the corner release after a far end's reset
(review X1), with the two-link protocol model run first (`daf0bca`) and the changed rules reviewed
(X2 to X8). The bench run `far_reset_corner` fails on the 2.0 sources and passes on 3.0, and
`far_reset` follows the new rerun rule (`2238647`). `far_reset_mixed` checks an ended exchange's
corner stream of received and empty links, and `fill_start` a START close to fill steps (`f951656`).

## Use

The tools are those installed on the build machine: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the project's sign-off command `signoff`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing test: reference model self-test, sign-off of sources and bench, flow to placement, early sign-off, floorplan check |
| `make model` | model-checks the link protocol and the transmit pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/hxe/` |
| `make route` | clock trees, global and detailed routing, the ECO on the routed database, the hold and setup stages by Vt swap and fill, to `build/hxe/6_final.odb` |
| `make gds views` | the GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | from a clean checkout to GDS and views, then `signoff run signoff/hxe.toml` and the project's own checks |
| `make hold-slack hold-loss` | hold slack at FF by endpoint class before repair, and its loss from global route to the extraction and through the ECO stage |
| `make power-report` | sign-off's power on the workload by cell group and register bank (after `make signoff`) |
| `make own-checks` | scan shift and four-state simulations, Gray bus, clock, cell, macro path, spare and hold buffer reports, latency, views, abstract and floorplan checks, the bench's case-file guard, each with its bad input, and the reconstruction's rate at every multiplier count (`make reconstruct-rate`) |

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer outcomes.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration (abstract, clocks, resets, port budgets, scan,
  power, estimates, hand-off views).
- `doc/protocol_model.rst`: the model checks of the link protocol (`make model`).
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- The ECO stage's slew round buffers a net that its own route takes over a limit and routes the
  whole block again, about an hour each time. On 3.0 one round served. Its buffer on the corner
  stream's head-register enable cost those paths about 14 ps at SS in the flow's timing, which the
  setup stage won back with SLVT cells. The enable keeps its fan-out of 192 in the RTL, and a clean
  run on 6 cores, whose placement differed by one flop, read it over the limit already after
  detailed route (`runs/release_3_0.rst`).
- The ECO stage's repair on placement estimates is kept, with no margin, only because
  `repair_timing` crashed without it (signal 11 in `grt::GlobalRouter::addDirtyNet`).
- About one hold buffer per AXI read data input stays (382 flop inputs fed from input ports on the
  1.2 release block, 379 on 1.1): the specification gives those inputs a 0 ps minimum input delay
  against the mean arrival at the port registers, with 8 ps of hold uncertainty. The block's worst
  FF hold is on one of them: +2.8 ps from `axi_rdata[233]` on 3.0 (sign-off), +1.2 ps from
  `axi_rdata[75]` on 2.0, which the flow read at +2.2 ps, above its hold stage's bound, and +3.8 ps
  from `axi_rdata[342]` on 1.2.
- The flow's own timing reads every core-clock input port 3.4 ps worse for hold at FF than
  sign-off, and output setup at SS up to 4.7 ps better (+37.9 against +33.2 ps). Its timing setup
  (`scripts/report_setup.tcl`) reads the constraints before the parasitics, so the port budgets
  count from a register chosen on a tree without wire delay (`runs/release_1_2_1.rst`, review Q8).
  Releases 2.0 and 3.0 keep the flow of 1.2 apart from the setup stage, the clock tree repairs and
  the ECO stage's slew round, so this stays, and sign-off stays the measure of record.
- The starting utilization misses its target: 50.7% for the 3.0 netlist, 50.2% for 2.0 and 49.7% for
  1.2, against 52%, because the die stays at the outline whose abstract and pins the chip keeps
  (`signoff/pending`).
- The metal-only revision 1.2.1 no longer builds from these sources, since 2.0 carries its change in
  the base layers. Its patch, edit list, configuration and scripts (`eco/`, `flow/eco_metal*`,
  `signoff/hxe_revision_1_2_1.toml`, `signoff/hxe_base_1_2.toml`) stay in the tree outside the build
  and CI, and run at `aa3ea52`. There the spare report's rule that a free spare flop must not drive
  logic has not been seen to fail on a bad input.
- An end of release 2.0 and an end of 1.x on one link do not follow the same rules. A 2.0 receiver
  drops flits 64 to 126 ahead of its expected link from a 1.x sender as copies, which costs a timer
  replay but loses nothing, and a core reset of either end ends the exchange only at the 2.0 end.
  Both ends of a link must therefore carry the same base-layer revision for the reset rule.
- One mutant survives the bench: link 1's odd deskew queue never dropping a word while searching
  (mutant 93). No port sequence in a zero-delay bench shows it. The runs tried were lane 3
  reset alone while lane 2 runs, lane 3 locking a frame later, lane 3 line delays of 0 to 9 words,
  false locks on lane 3 paired and unpaired, and the drift of the lane reset run.
- Eleven runs stand as a second bench in `signoff/hxe.toml`, since design.json holds its limit of
  twelve: the false lock runs, the START_IGNORED runs, the four runs of the 2.0 repairs and the
  three runs of the 3.0 fill. They count for coverage and mutants, where every run must pass, but not
  in sign-off's bench check or at a release. `make bench` runs all twenty-three.
- Software that clears `ERRORS.LINK_DOWN` and then writes START cannot tell, by STATUS and ERRORS
  alone, a far end's INIT that arrived between the two (the exchange is kept and pairs with the far
  end's first exchange after its reset) from one that ended the exchange (review X4). Which exchange
  each end runs after a reset is left to software, since no flit carries an exchange number.
- A START in the cycle of a fill step that writes corner flags (review X7) is not reached at the
  bench. Under the rerun rule an ordinary schedule has no such step left at START, so `fill_start`
  meets steps over face positions and positions at or past `CORNER_COUNT`, and that one of its 12
  STARTs meets a step rests on the fill's delay being the same in each trial.
- Timing rests on typical-only SRAM views, with a 10% derate on their delays that does not cover
  their setup and hold times. The SRAM inputs keep +9.4 ps of hold at FF on 3.0
  (`u_reconstruct.u_halo1_col1.u_macro/wd_in[50]`, `make macro-report`, `7fe9955`).
- Flat timing with the chip has not been run. The block's FF hold margin of +2.8 ps is small
  against the few ps by which hold inside a block can read worse in flat timing.
- Global route's estimates still differ from the extraction. On the 2.0 release block the hold
  slack at FF lost from the end of global route to the extraction reached 8.8 ps at input ports and
  14.4 ps at SRAM inputs at p99.9 (`runs/hold_loss_2_0_release_run.txt`). There the extraction left
  nothing to repair and the ECO stage stood aside. On 1.2 it added 156 cells, and its route of the
  whole block then moved hold at FF by up to 7.1 ps.
- Global route of the 1.2 release run spent about 46 of its 70 minutes in one incremental route on
  one thread after the first closing round (26 minutes in all on 2.0). Locking the cells that only
  changed Vt might shorten it; that was not tried.
- The metal-only route does not see corner spacing against held wires. From 1.2.1 the router's
  checker reads the window of the changed nets after each round and the next round keeps out of each
  new marker (review Q6). The cone comparison maps only pin moves between existing cells, so a change
  with new logic needs a hand-written edit list (review E14, Q5).
