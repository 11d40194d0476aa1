# Mooneye-HXE

Mooneye-HXE is the gauge-link halo exchange engine of one torus dimension of a lattice QCD node.
It gathers boundary gauge links over a 512-bit AXI4 read port, compresses them to two rows of
16-bit fixed point, and exchanges them with both neighbours over four 16 Gb/s lanes with CRC-16 and
go-back-N replay. Received face links get their third row rebuilt for the staple engine, and
edge-region links are released in dimension order on the corner stream. The block is flat, in ASAP7
at a 1.0 GHz core clock, with 11 SRAM macros.

The block is not signed off. With the ECO on the routed layout, the last whole sign-off run passed
every check but one: a single pin is 7.4 ps over the slew limit at SS (`signoff/pending`). Setup and
hold pass in both modes at every corner. RTL freeze is declared below.

![Routed block, signal layers M2 to M7](runs/route.png)

## Targets and results

Figures come from the runs named beside them. Timing rests on the typical-only SRAM views, so it is
an estimate. "Sign-off" is `make signoff SIGNOFF_ARGS=--record` at commit `0c3bd08` (RTL of
`13e6497`): the flow of the second whole run with the ECO on its routed database
(`runs/signoff_third.rst`). The project's own reports ran on the same database; latency and the
floorplan check come from the second run at `44dba42`, whose RTL and placement are the same.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| `link_cycles` (sustained workload) | at most 8.01 | 8.0077 | sign-off, `0c3bd08` |
| bench runs | all pass | 12 of 12 | sign-off, `0c3bd08` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off, `0c3bd08` |
| mutants caught | 85% general, 70% control | 96.7%, 95% | sign-off, `0c3bd08` |
| setup slack, SS 0.63 V 100 C, OCV, 30 ps | at least 0 | +26.1 ps (func), +273.6 ps (shift), TNS 0 | sign-off, `0c3bd08` |
| hold slack at SS and FF | at least 0 | +31.4 ps SS, +6.6 ps FF, both modes | sign-off, `0c3bd08` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 1 pin over slew, 0.327 ns against 0.32 at SS | sign-off, `0c3bd08` |
| insertion delay, every clock | at most 350 ps | core 332.0 ps, lanes 205 to 215 ps, cfg 114 ps (SS) | `make clock-report`, `0c3bd08` |
| skew per domain | at most 80 ps | core 44.5 ps, lanes 15 to 20 ps (SS) | same |
| core port registers (DR8) | within 25 ps of their mean | -21.0 / +14.9 ps at SS, -16.2 / +14.8 ps at FF | same |
| Gray bus delay | at most 500 ps | 93.1 to 147.9 ps (SS) | `make gray-report`, `0c3bd08` |
| Gray bus spread | at most 150 ps | 42.3 ps at most, clock arrivals included (SS) | same |
| receive latency at a fill of 8 | at most 18 core cycles | 13 to 15 | `make latency`, `44dba42` |
| elastic buffer fill at +-100 ppm | 7 to 9 (specification) | 8 to 9 fast, 7 to 8 slow | same |
| scan shift through every chain | all 8 chains | pass, 11,384 flops, 3,413 shifts | `make scan-sim`, `0c3bd08` |
| no unknown control output after reset | none | 0 unknowns in the RTL (Icarus, 8 us) | `make xsim`, `0c3bd08` |
| SLVT share of cells | at most 35% | 10.4% | `make cell-report`, `0c3bd08` |
| utilization | 52% at the start | 52% at the start, 58.1% routed | `make cell-report`, `0c3bd08` |
| M7 tracks kept free | a third | 88.8% free, no wire in the 35 corridors | same |
| static IR drop per rail | at most 3% | 2.22% (15.6 mV) | sign-off, `0c3bd08` |
| DRC / LVS / router markers | none | 0 / pass / 0 | sign-off, `0c3bd08` |
| cells | about 50,000 | 59,679 after synthesis, 66,708 routed | sign-off and `make cell-report`, `0c3bd08` |
| power on the workload | | 96.0 mW at TT, 58.6 mW of it the SRAM budgets | sign-off, `0c3bd08` |

## RTL freeze

The RTL is frozen at commit `13e6497`. The die is 215.838 x 154.170 um (33,275.7 um2) and the core
211.518 x 149.850 um (31,696 um2), from 52% starting utilization with 59,679 cells after synthesis
and 11 SRAMs. A change to the RTL after freeze needs a reason from a report, a review or a failing
test.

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
| `make own-checks` | scan shift and four-state simulations, Gray bus, clock and cell reports, latency, views and floorplan checks, each with its bad input |

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer outcomes.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Slew: one pin is 7.4 ps over the 320 ps limit at SS (`signoff/pending`), on a net where one BUFx2
  drives 8 loads across 82 x 128 um. The ECO (`flow/eco.tcl`) repairs slew with a 20% margin on the
  routed database and routes every net again from its guides, since the detailed router cannot
  route only the changed nets in a session of its own (`runs/eco_second.rst`). It cleared 40 of the
  41 pins but left this net as it was.
- Two mutants survive the bench: a lane storage clock gate clocked on the falling edge, which
  zero-delay simulation cannot show, and link 1's odd deskew queue never dropping a word while
  searching, whose changed state the lane receivers keep out of reach (`runs/signoff_second.rst`).
- A link of unit gauge links with the acknowledgement held at 45 (even lane) or 118 (odd lane) puts the
  skip word 0xC35A at a fixed frame position, where a searching lane can lock on it. No idle or
  control flit contains it.
- The four-state simulation of the synthesized netlist (`make xsim-netlist`) is a diagnostic, not
  an own check. On the netlist of `13e6497` every register access completes, and 8 samples of
  `staple_data` read unknown in bits of one transfer. Their cause was not traced.
