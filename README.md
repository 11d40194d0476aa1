# Mooneye-HXE

Mooneye-HXE is the gauge-link halo exchange engine of one torus dimension of a lattice QCD node.
It gathers boundary gauge links over a 512-bit AXI4 read port, compresses them to two rows of
16-bit fixed point, and exchanges them with both neighbours over four 16 Gb/s lanes with CRC-16 and
go-back-N replay. Received face links get their third row rebuilt for the staple engine, and
edge-region links are released in dimension order on the corner stream. The block is flat, in ASAP7
at a 1.0 GHz core clock, with 11 SRAM macros.

The block is not signed off. The first whole sign-off run on the routed layout failed four checks,
which stand with their figures in `signoff/pending` and below.

![Routed block, signal layers M2 to M7](runs/route.png)

## Targets and results

Figures come from the runs named beside them. Timing rests on the typical-only SRAM views, so it is
an estimate. "Sign-off" is `signoff run signoff/hxe.toml --record` on the routed block of commit
`57e17a7` (`runs/signoff_first.rst`); the project's own scripts ran on the same database.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| `link_cycles` (sustained workload) | at most 8.01 | 8.0077 | sign-off, `57e17a7` |
| bench runs | all pass | 12 of 12 | sign-off, `57e17a7` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, `57e17a7` |
| mutants caught | 85% general, 70% control | 93.3%, 95% | sign-off, `57e17a7` |
| setup slack, SS 0.63 V 100 C, OCV, 30 ps | at least 0 | -1.5 ps (func, 2 endpoints), +277.8 ps (shift) | sign-off, `57e17a7` |
| hold slack at SS and FF | at least 0 | func +10.1 ps SS, -4.8 ps FF; shift -157.8 ps SS, -4.8 ps FF with the corrected shift constraints | sign-off, `57e17a7`; `--only exceptions,slack,constrained,sdc,clocks`, `1651ab7` |
| slew, capacitance, fanout | Liberty's limits | 117 pins over slew (one tie cell) | sign-off, `57e17a7` |
| insertion delay, every clock | at most 350 ps | core 341.7 ps, lanes 211 ps, cfg 117 ps (SS) | `make clock-report`, `57e17a7` |
| skew per domain | at most 80 ps | core 52.0 ps, lanes 19 to 21 ps (SS) | same |
| core port registers (DR8) | within 25 ps of their mean | -27.5 / +15.4 ps at SS, -20.3 / +14.2 ps at FF | same |
| Gray bus delay | at most 500 ps | 111.2 to 134.6 ps (SS) | `make gray-report`, `57e17a7` |
| Gray bus spread | at most 150 ps | 38.4 ps at most, clock arrivals included (SS) | same |
| receive latency at a fill of 8 | at most 18 core cycles | 13 to 15 | `make latency`, `57e17a7` |
| elastic buffer fill at +-100 ppm | 7 to 9 (specification) | 8 to 10 fast, 7 to 8 slow | same |
| scan shift through every chain | all 8 chains | pass, 11,384 flops, 3,413 shifts | `make scan-sim`, `57e17a7` |
| no unknown control output after reset | none | 0 unknowns in the RTL (Icarus, 8 us) | `make xsim`, `1651ab7` |
| SLVT share of cells | at most 35% | 9.4% | `make cell-report`, `57e17a7` |
| utilization | 52% at the start | 52% at the start, 57.5% routed | sign-off, `57e17a7` |
| M7 tracks kept free | a third | 86.9% free, no wire in the 35 corridors | `make cell-report`, `57e17a7` |
| static IR drop per rail | at most 3% | 2.29% (16.0 mV) | sign-off, `57e17a7` |
| DRC / LVS / router markers | none | 0 / pass / 2 | sign-off, `57e17a7` |
| cells | about 50,000 | 59,786 after synthesis, 64,234 placed | sign-off, `57e17a7` |
| power on the workload | | 95.8 mW at TT, 58.6 mW of it the SRAM budgets | sign-off, `57e17a7` |

## Use

The tools are those installed on the build machine: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the project's sign-off command `signoff`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing test: reference model self-test, sign-off of sources and bench, flow to placement, early sign-off, floorplan check |
| `make model` | model-checks the link protocol and the transmit pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/hxe/` |
| `make route` | clock trees, global and detailed routing and fill, to `build/hxe/6_final.odb` |
| `make gds views` | the GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | from a clean checkout to GDS and views, then `signoff run signoff/hxe.toml` and the project's own checks |
| `make own-checks` | scan shift and four-state simulations, Gray bus, clock and cell reports, latency, views and floorplan checks, each with its bad input |

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer outcomes.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Sign-off misses, each in `signoff/pending`: two router markers at the stacked corner SRAMs, which
  need a gap between the macros; -1.5 ps of setup and -4.8 ps of hold at FF; shift-mode hold on the
  lane inputs, whose constraints lacked the 400 ps input delay (corrected, leaving -4.8 ps at FF on
  the same SRAM address pins as in functional mode); and slew on the net of one tie cell. The
  exception reasons, read from a constraint file edited during the run, pass when run again.
- After that run the shift constraints were corrected, and an ECO script for the routed database was
  written (`make eco`, `flow/eco.tcl`: a tie cell for each constant output, setup and hold repair with
  extracted parasitics). Its first run repaired 14 setup and 182 hold endpoints and added 253 cells,
  but its detailed route of the changed nets reported over a million markers and was stopped
  (`runs/eco_first.rst`). Fill still starts from the routed database, and no ECO has been through
  sign-off.
- The core port registers spread 27.5 ps below their mean at SS, against 25 ps.
- The elastic buffer fill reaches 10 with a lane 100 ppm fast, against the specified 7 to 9, because
  the write side's fill reads 2 above the true lane-domain fill. A drop threshold of 10 met the band
  in a trial copy of the RTL. Until the RTL or the specification changes, `make latency` fails.
- With every reset released together at its minimum length, the core leaves reset about 5 cycles
  before the register port's request flop is cleared, so a random power-up value can start one
  register access. The four-state simulation of the synthesized netlist shows it
  (`make xsim-netlist`, which also shows two unknowns from gate-level pessimism and is not among the
  own checks). The four-state simulation of the RTL passes.
- RTL freeze is not declared: the two RTL faults above come first.
- Two mutants survive the bench in the general draw (a lane storage clock gate clocked on the falling
  edge, which zero-delay simulation cannot show, and the register port taking a request twice, which
  reloads the same values), and one in the control draw (deskew's search drop held off while aligned).
- A link of unit gauge links with the acknowledgement held at 45 (even lane) or 118 (odd lane) puts the
  skip word 0xC35A at a fixed frame position, where a searching lane can lock on it. No idle or
  control flit contains it.
