# Mooneye-HXE

Mooneye-HXE is the gauge-link halo exchange engine of one torus dimension of a lattice QCD node.
It gathers boundary gauge links over a 512-bit AXI4 read port, compresses them to two rows of
16-bit fixed point, and exchanges them with both neighbours over four 16 Gb/s lanes with CRC-16 and
go-back-N replay. Received face links get their third row rebuilt for the staple engine, and
edge-region links are released in dimension order on the corner stream. The block is flat, in ASAP7
at a 1.0 GHz core clock, with 11 SRAM macros.

The block is not signed off. The status of each target is in the table below.

## Targets and results

Figures come from the runs named beside them. Placement figures use estimated wires and ideal
clocks, and all timing rests on the typical-only SRAM views, so they are estimates. The clock tree,
routing and the whole sign-off have not been run yet.

| Target | Limit | Result | Run, commit |
| --- | --- | --- | --- |
| `link_cycles` (sustained workload) | at most 8.01 | 8.0077 | bench run `workload`, signoff `--only bench`, `ce300bc` |
| bench runs | all pass | 12 of 12 | signoff `--only lock,design,bench,mutants`, `ce300bc` |
| mutants caught | 85% general, 70% control | 90% (27 of 30), 100% (20 of 20) | same run, `ce300bc` |
| setup slack at SS 0.63 V 100 C, `core_clk` | at least 0 (placement round: -50 ps) | +29.9 ps after placement | `runs/place_staple_ready.rst`, `480f177` |
| setup slack at SS, lane clocks | at least 0 | +353.8 ps after placement | same |
| hold slack at SS and FF | at least 0 | -7.5 ps at FF on `core_clk` (no hold repair yet) | same |
| Gray bus delay | at most 500 ps | 131.8 ps worst arrival (slack 341.7 ps), ideal clocks | same |
| Gray bus spread | at most 150 ps | not measured yet | |
| receive latency at a true fill of 8 | at most 18 core cycles | not measured yet | |
| insertion delay, every clock | at most 350 ps | no clock tree yet | |
| skew per domain | at most 80 ps | no clock tree yet | |
| SLVT share of cells | at most 35% | 13.3% after synthesis | `build/hxe/1_synth.v` of `480f177` |
| starting utilization | 52% | 52% (55% after placement) | `480f177` |
| static IR drop per rail | at most 3% | not run yet | |
| cells | about 50,000 | 59,661 after synthesis, `MULTIPLIERS` = 8 | `480f177` |

## Use

The tools are those installed on the build machine: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the project's sign-off command `signoff`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the landing test: reference model self-test, sign-off of sources and bench, flow to placement, early sign-off, floorplan check |
| `make model` | model-checks the link protocol and the transmit pipeline (outside CI) |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/hxe/` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run signoff/hxe.toml` |

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking.
- `doc/interface.rst`: ports, registers and transfer outcomes.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Three mutants survive the bench (27 of 30 are caught, above the bar): a lane storage clock gate
  clocked on the falling edge, which no port-level test can see in zero-delay simulation; a write
  address bit of link 0's odd-lane deskew queue, whose twin on link 1 is caught only by a long
  fast-lane run; and the register port taking a request twice, which may reload the same values.
- On a lane 100 ppm fast, `LANE_FILL` sometimes reads 8 over a 30 us watch, one above the band that
  the specification's fill of 7 to 9 and a lag of 2 to 3 give. The bench run `ppm_slow` allows 4 to 8
  there. Whether the lag is sometimes 1 or the true fill reaches 10 is for the fill and latency
  script to settle, which has not been written yet.
- Not written or not run yet: the clock trees, routing, GDS, the whole sign-off run, coverage in CI,
  the scan shift simulation, the four-state simulation, the Gray bus spread report and the receive
  latency measurement.
