Release 1.2
===========

Release 1.2 is signed off, with the design and flow of commit ``a669e16``. Its release run, the
third release run and the first section below, gave SIGNOFF PASS from ``make signoff
SIGNOFF_ARGS=--record`` and from ``signoff run signoff/hxe.toml --release``, and the trial metal-only
change on its block got SIGNOFF PASS from its own configuration. The first release run stopped in
the ECO stage; the second reached sign-off, which failed on one connection that the scan restitch
had changed.

Release 1.2 keeps the function, die, pins and corridors of 1.1 and takes back hold buffers and power:
core clock gating in the RTL, gated branches balanced after the tree, SRAM clocks ahead of the
registers that launch into them, scan chains stitched again by leaf, one hold repair at global route
with margins from the measured loss and closing rounds after it, a Vt swap by setup slack, a
resistance-aware global route, an ECO stage that routes the whole repaired block again, and a hold
stage after it that moves logic cells on the last short paths to RVT. The plan is in the
specification (Power and hold recovery, Hold margins, Routing without a late repair), the first runs
in ``clock_gating_1_2.rst``.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``5e18de6``)
     - Release 1.2 (``a669e16``)
     - Source
   * - power on the workload at TT
     - 94.92 mW
     - 85.63 mW (goal: at most 92.0)
     - sign-off
   * - clock network
     - 12.96 mW, 1,666 cells
     - 9.10 mW, 1,711 cells
     - ``make power-report``
   * - registers
     - 15.09 mW, 11,460 cells
     - 10.82 mW, 11,460 cells
     - same
   * - combinational logic
     - 7.99 mW, 46,276 cells
     - 7.03 mW, 38,908 cells
     - same
   * - hold buffers
     - 0.28 mW, 4,945 cells
     - 0.08 mW, 1,440 cells
     - same
   * - macros
     - 58.61 mW
     - 58.60 mW
     - same
   * - leakage
     - 1.55 mW
     - 1.53 mW
     - sign-off
   * - cell area
     - 9,602.5 um2
     - 8,731.9 um2 (goal: at most 9,400)
     - sign-off
   * - cells after synthesis, placed
     - 55,847, 64,347
     - 48,089, 53,519
     - sign-off
   * - setup, func, SS / TT / FF
     - +37.7 / +143.2 / +198.4 ps
     - +33.2 / +139.0 / +198.0 ps (goal at SS: at least +25)
     - sign-off
   * - setup, shift, SS
     - +297.6 ps
     - +298.4 ps
     - sign-off
   * - hold, both modes, SS / TT / FF
     - +34.8 / +19.4 / +7.9 ps
     - +23.4 / +13.0 / +3.8 ps
     - sign-off
   * - hold at SRAM inputs, FF
     - +7.9 ps
     - +10.7 ps (goal: at least +7.9)
     - ``make macro-report``
   * - hold buffers on the routed block
     - 4,945: 1,483 at the tree stage, 3,458 at global route, 4 in the ECO stage
     - 1,440: none at the tree stage, 1,285 at global route, 155 in the ECO stage (goal: at most 1,500)
     - ``make hold-report``
   * - hold buffers by endpoint class (a buffer counts under each class it reaches)
     - 2,838 scan inputs, 1,187 SRAM inputs, 1,893 other flop inputs, 875 mixed
     - 169 scan inputs, 608 SRAM inputs, 1,151 other flop inputs, 484 mixed
     - same
   * - core clock at SS: insertion, skew
     - 324.8 ps, 41.9 ps
     - 334.4 ps, 75.4 ps (limits 350 and 80)
     - ``make clock-report``
   * - core clock at FF: insertion, skew
     - 203.7 ps, 27.2 ps
     - 214.8 ps, 53.5 ps
     - same
   * - core port registers round their mean, SS / FF
     - -20.4 / +12.8 ps, -15.1 / +8.2 ps
     - -23.8 / +11.0 ps, -15.9 / +9.8 ps (limit 25)
     - same
   * - router markers left for the ECO stage
     - 1
     - 0
     - detailed routing
   * - supply via stacks removed by the ECO stage
     - 1
     - 0
     - ECO stage
   * - static IR drop
     - 2.22% (15.5 mV)
     - 2.18% (15.3 mV)
     - sign-off

Release run
-----------

The build (release run)
~~~~~~~~~~~~~~~~~~~~~~~

The run was made in four clean clones, each starting from the databases of the one before, since
a session of the build machine ended during it and fixes landed between its stages:

- synthesis, floorplan, power grid, scan, placement and the tree stage ran in the second run's clean
  clone of ``d2850a4`` with an empty build folder (second release run below);
- a clean clone of ``e5c3240`` took those databases up to the tree (``6_1_tree.odb`` and those
  before it, with their logs and reports) and ran ``make signoff SIGNOFF_ARGS=--record`` from the
  stage after the tree from 13:21 UTC. It ran that stage and global route, and ended in detailed
  routing at the end of the session;
- a clean clone of ``cd5d38e`` took that clone's databases up to global route
  (``6_2_global_route.odb`` and those before it, with their logs and reports) and ran ``make signoff
  SIGNOFF_ARGS=--record`` from detailed routing from 15:09 UTC, through detailed routing, the ECO
  stage, fill, GDS, the views, the sign-off command and the own checks. That block is described
  under "The block without the hold stage" below;
- a clean clone of ``a669e16`` took that clone's databases up to the ECO stage (``6_4_eco.odb``
  and its extraction ``6_4_eco.spef``, those before them, and their logs and reports) and ran
  ``make signoff SIGNOFF_ARGS=--record`` from the new hold stage from 17:47 UTC, through fill, GDS,
  the views, the sign-off command and the own checks.

From ``d2850a4`` to ``e5c3240`` the stages up to the tree kept their inputs (only the stage after the
tree, the ECO stage and documents changed). From ``e5c3240`` to ``cd5d38e`` no stage of the flow
changed (only the metal-only route, a model of the scan shift check, and documents). From
``cd5d38e`` to ``a669e16`` only the new hold stage, the input of fill and the Makefile's rules for
them changed. The copied files were given new times in stage order, so that make rebuilt only the
stages after them. No checkout was pulled during a run.

Tree stage (release run)
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gave 48,089 cells. The scan restitch by leaf after the tree kept the source of every one of
100,818 logic input pins, as its new check reported (``Scan order by leaf: 100818 logic input pins
keep their sources``). The stage read +39.3 ps of setup and -28.5 ps of hold (scan enable free) on
placement estimates.

Global route (release run)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route had no overflow. Before repair it read -54.7 ps of setup and -12.5 ps of hold, with the
scan enable free. Setup repair, the Vt swap (3,525 SLVT cells moved to LVT) and setup repair again
gave +40.5 ps. Hold repair found 981 endpoints under the shift margin, then 48 under the other
margins. After the legalization of what the repairs had added or resized, with every other cell
locked (7 cells joined to lane fences), and the route of their nets, the stage read +7.1 ps of setup
and +5.3 ps of hold. The first closing round added 28 cells and resized 3, which brought setup to
+40.8 ps and hold to +7.5 ps with the SDC's 8 ps; the second round changed nothing. The stage took 70
minutes, about 46 of them in one incremental route on one thread.

Detailed routing (release run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ended with no marker in 36 minutes.

ECO stage (release run)
~~~~~~~~~~~~~~~~~~~~~~~

The extraction of the routed block read no pin over a slew or capacitance limit and no marker,
setup at +37.6 ps and hold at -1.2 ps at FF, with SRAM clock pins counting 8 ps more hold
uncertainty. The repair added 156 cells (one buffer for a slew miss on placement estimates, and 155
hold buffers for the 155 endpoints under the 8 ps margin), with none resized or moved and 311 nets
with changed or moved pins. The route of the whole repaired block took 52,937 nets from the guides
they were first routed from and 311 from the repaired block's global route, and the router left no
marker after 6 rounds in 24 minutes. The stage's extraction after the ECO read no pin over a limit,
+38.4 ps of setup and -0.9 ps of hold, both corners loaded and the SRAM clock pins at 8 ps more.
The stage took 43 minutes. It removed no supply via stack.

The ECO stage's hold figure is not sign-off's. With one corner loaded at a time, on that extraction,
``scripts/report_setup.tcl`` at FF read -1.8 ps at ``u_gather.r0_data[342]`` from ``axi_rdata[342]``
and 3 more gather registers from the AXI read data under zero (-1.0, -0.6 and -0.2 ps), with the
SRAM clock pins at their own uncertainty. On the same path sign-off read +1.6 ps, and ``make
margin-report`` on the hand-off views +2.0 ps. The 3.4 ps between the flow's figure and sign-off's
lies in how the two model the input port at FF; it was not traced further. At SRAM inputs the two
agree: ``u_reconstruct.u_halo0_col2.u_macro/wd_in[49]``, fed from ``u_flit_rx0.second_row[81]``,
read +7.1 ps in both, under the release's 7.9 ps.

Hold stage (release run)
~~~~~~~~~~~~~~~~~~~~~~~~

The hold stage (``flow/hold_swap.sh``, specification, Hold margins) read -1.8 ps at FF with the
SRAM clock pins at 8 ps more, and 30 endpoints under its 2 ps target, with 30 LVT or SLVT buffers
on their worst paths and no endpoint without one. Its swap at SS moved all 30 to RVT, none held back
for setup, with setup at SS at +37.9 ps before and after. The second list read +0.4 ps, with 4 gather registers from the AXI read
data between +0.4 and +1.8 ps and no LVT or SLVT cell left on their paths (an input buffer and a
hold buffer, both RVT), so the stage ended after one round in 6 minutes. The same stage, run on a
copy of the ECO database before it was in the flow, gave the same figures.

Sign-off (release run)
~~~~~~~~~~~~~~~~~~~~~~

Fill, GDS and views followed, and ``signoff run signoff/hxe.toml -j 8 --record`` gave SIGNOFF PASS:
28 checks passed, and frozen, antenna, rebuilt, levels, faults and record did not apply. It read
85.63 mW on the workload at TT (58.60 mW in the macros), 8,731.9 um2 of cells, 48,089 cells after
synthesis and 53,519 placed, +33.2 ps of setup at SS in the functional mode (to ``staple_data[130]``;
+44.5 ps inside the block) and +298.4 ps in shift, +3.8 ps of hold at FF (``axi_rdata[342]`` to
``u_gather.r0_data[342]``) and +23.4 ps at SS in both modes, a worst slew of 290.7 ps against 320
ps, a static IR drop of 2.18% (15.3 mV on VDD), no DRC violation, no router marker, LVS passed with
the SRAMs as black boxes, every mutant bar met (30 of 30 and 19 of 20 caught, mutant 93 surviving),
100% line and branch coverage and 8.0077 link cycles. Against the block without the hold stage
(below), sign-off's figures differ only in hold at FF (+3.8 against +1.6 ps). ``signoff run
signoff/hxe.toml --release --out build/signoff_release`` on the same build gave SIGNOFF PASS: 29
checks passed, among them the record of ``runs/signoff.csv``, and frozen, antenna, rebuilt, levels
and faults did not apply.

The own checks ran beside sign-off and all passed, each with its bad input: the scan shift check
(SCAN PASS over 3,392 shifts through the 8 chains, with all 130 spare flops on them), the four-state
simulation (0 unknowns), the Gray bus report (94.2 to 138.1 ps at SS, 47.6 to 71.5 ps at FF, 38.7 ps of
spread at most with clock arrivals), the clock report (core 334.4 ps and 75.4 ps of skew at SS, lanes
206.6 to 210.0 ps, cfg 128.2 ps; core port registers within -23.8 and +11.0 ps of their mean at SS
and -15.9 and +9.8 ps at FF), the cell report (3.0% SLVT, 55.4% routed utilization, 2,173 of 3,319
M7 tracks free, no wire in the corridors), the receive latency (13 to 15 cycles at a fill of 8), the
views and abstract checks (1,250 output arcs and 60 setup and hold arcs within 0.1 ps; 1,300 pins,
34 corridors free), the floorplan check, the macro path report (+10.7 ps of hold at SRAM inputs at
FF, at ``u_reconstruct.u_halo0_col2.u_macro/wd_in[49]``), the spare report (1,820 spares, 2.20% of
the design's own cells, REVISION 0x0101), the hold buffer report, the hold slack and hold loss
tables, the bench case guard and the cone comparison's bad case. The power report
(``power_groups_1_2.txt``) splits the 85.63 mW into 9.10 mW for the clock network, 10.82 mW for the
registers, 7.03 mW for logic, 0.08 mW for hold buffers and 58.60 mW for the macros.

The hold buffer report (``hold_buffers_1_2_release_run.txt``) counts 1,440 hold buffers, 2.7% of the
cells and 105.0 um2: none from the tree stage, 1,285 from global route and 155 from the ECO stage.
By the endpoints they reach, 169 reach scan inputs, 608 SRAM inputs and 1,151 other flop inputs,
and 484 more than one class; 382 of the other flop input pins reached are fed from input ports. The
hold loss tables (``hold_loss_1_2_release_run.txt``) are those of the block without the hold stage
below, since they end at the ECO stage. ``make margin-report`` on the hand-off views read the input
ports' hold at FF at +4.2 ps in the functional mode and +6.4 ps in shift, and the scan inputs' at
+5.9 and +8.1 ps.

Trial metal-only change (release run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-cones eco-metal-route eco-reports eco-signoff SIGNOFF_ARGS=--record`` on the release build
found 2 of 11,341 registers with a changed cone (``u_cfg.response_data[0]`` and ``[1]``) and mapped
them to two tie moves, as on 1.1. The metal-only route of the 4 changed nets left no marker, and the
comparison with the start passed: 53,438 of the 53,442 nets identical and the 4 changed nets
carrying the routed wiring, every cell, the fill and the supplies unchanged. Its reports read the
core tree at 334.4 ps and 75.4 ps of skew at SS, as on the start, the Gray buses passed, and
REVISION reads 0x0102. Its own configuration (``signoff/hxe_revision_1_2.toml``) gave SIGNOFF PASS:
29 checks passed, with 0 cells added, removed, resized or moved, 4 nets rerouted, and the base
layers, pins, pin order, outline, ports and clock tree unchanged. The same trial on the block without
the hold stage gave SIGNOFF PASS too (29 passed).

The block without the hold stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean clone of ``cd5d38e`` went on from the ECO stage to fill, GDS and the views, and ``make
signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS (28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record), with every own check passed; ``signoff run signoff/hxe.toml
--release --out build/signoff_release`` gave SIGNOFF PASS (29 passed) on the same build, and the
trial metal-only change (below) SIGNOFF PASS (29 passed). Sign-off read 85.63 mW on the workload at
TT, 8,731.9 um2 of cells, +33.2 ps of setup at SS in the functional mode (to ``staple_data[130]``)
and +298.4 ps in shift, and +1.6 ps of hold at FF (``axi_rdata[342]`` to
``u_gather.r0_data[342]``) and +23.4 ps at SS. ``make macro-report`` read +7.1 ps of hold at SRAM
inputs at FF (``u_reconstruct.u_halo0_col2.u_macro/wd_in[49]``, from
``u_flit_rx0.second_row[81]``), under the release's 7.9 ps, which is why the hold stage was added
and the release block is the one after it. ``make hold-report`` counted 1,440 hold buffers (1,285
from global route, 155 from the ECO stage). The hold loss tables (``make hold-loss``,
``hold_loss_1_2_release_run.txt``) read at p99.9, from the end of global route to the routed
extraction, 17.3 ps at input ports, 12.3 ps at other flop inputs, 13.3 ps on shift steps to an
earlier leaf, 9.8 ps to a later one and 15.3 ps at SRAM inputs, and through the ECO stage 7.1 ps at
input ports, 6.3 ps at other flop inputs, 5.3 ps at SRAM inputs and 4.1 ps on shift steps. That
block is not the release.

Second release run
------------------

The build
~~~~~~~~~

A clean clone of ``d2850a4`` with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``
from 09:15 UTC. It ran synthesis, floorplan, power grid, scan, placement, the tree stage, global
route and detailed routing, and was stopped at the start of the ECO stage at 11:42, since a scratch
build of the same commit (below) had shown that the ECO stage's rounds of routed windows did not
route its repair clean, and that a route of the whole repaired block did. ``64f5598`` makes the ECO
stage route the whole repaired block again and raises its hold margin from 2 to 8 ps. From
``d2850a4`` to ``64f5598`` only the ECO stage's files changed (``flow/eco.tcl``,
``flow/eco_route.sh``, the new ``flow/eco_reroute.tcl``, ``flow/eco_def.py`` and the ECO rule of the
Makefile) and the specification. A clean clone of ``64f5598`` took that run's databases up to the
routed block (``6_3_route.odb`` and those before it, with their logs and reports), whose inputs are
the same at both commits, and ran ``make signoff SIGNOFF_ARGS=--record`` from the ECO stage at
11:43. The copied files were given new times in stage order, so that make rebuilt only the stages
after them. No checkout was pulled during a run.

Tree stage
~~~~~~~~~~

Synthesis gave 48,100 cells. The tree stage read +39.3 ps of setup and -28.5 ps of hold (scan
enable free) on placement estimates, as in the first release run below. The stage took 21 minutes
from the start of synthesis.

Global route
~~~~~~~~~~~~

Global route had no overflow. Before repair it read -54.4 ps of setup and -12.5 ps of hold, with the
scan enable free. Setup repair, the Vt swap (3,525 SLVT cells moved to LVT) and setup repair again
gave +40.8 ps. Hold repair found 983 endpoints under the shift margin, then 51 under the other
margins. After the legalization of what the repairs had added or resized, with every other cell
locked (4,841 cells, one of them moved 94.6 um), and the route of their nets, the stage read +7.1 ps
of setup and +5.3 ps of hold. The first closing round buffered 13 nets over the slew limit with 24
buffers, added 3 hold buffers and resized 3 cells, which brought setup to +42.1 ps and hold to +7.5
ps with the SDC's 8 ps; the second round changed nothing. The stage took 75 minutes, 44 of them in
the first closing round's slew repair on one thread.

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing ended with no marker in 47 minutes, beside the scratch build's ECO route on the
same machine.

ECO stage
~~~~~~~~~

The extraction of the routed block read no pin over a slew or capacitance limit and no marker,
setup at +34.2 ps and hold at -2.5 ps at FF, with SRAM clock pins counting 8 ps more hold
uncertainty. The repair added 117 cells (the placement-estimate repair buffered one net, and hold
repair at its 8 ps margin found 115 endpoints), with none resized or moved and 232 nets with changed
or moved pins; their legalization moved one hold buffer 89.6 um. The route of the whole repaired
block took 52,995 nets from the guides they were first routed from and 232 from the repaired block's
global route, and the router left no marker after 12 rounds in 37 minutes. The stage's extraction
after the ECO read no pin over a limit, +29.7 ps of setup and +1.0 ps of hold with the SRAM clock
pins' 8 ps more. The stage took 58 minutes, while the landing test ran on the same machine for part
of its repair. ``scripts/clock_tree.tcl`` on the ECO stage's database and extraction
(``clock_tree_1_2_second_run.txt``) read a core tree
of 334.1 ps insertion and 75.2 ps skew at SS (214.6 and 53.4 ps at FF), and core port registers
within -24.1 and +14.1 ps of their mean at SS and -16.1 and +11.4 ps at FF, against limits of 350,
80 and 25 ps.

Sign-off
~~~~~~~~

Fill, GDS and views followed, and ``signoff run signoff/hxe.toml -j 8 --record`` gave SIGNOFF FAIL:
22 checks passed, and equiv, rtl, gatesim, power, ir and goals failed. The equivalence check found
one of 11,451 registers whose next state differs from the synthesized netlist,
``u_cfg.access_address[3]``, and the RTL check the same register. Twelve of the 24 gate-level runs
failed (``link 0 schedule word 0 (register 10) reads 00000000, expected 34567800``), and the power
and IR drop checks could not run, since the workload fails on the final netlist; so the run has no
power figure, and the goals check failed on it.

In the final netlist the A1 input of ``_60209_``, the AOI21 that feeds ``u_cfg.access_address[3]``,
is driven by the slew buffer ``load_slew5337`` from ``u_cfg.request_wdata[7]``, and in the
synthesized netlist from ``u_cfg.request_address[3]``. The placed database has the buffer's input on
``u_cfg.request_address[3]``, and the tree stage's output database on ``u_cfg.request_wdata[7]``.
``u_cfg.request_address[3]`` was the last flop of a configuration chain, and its output reached
``scan_out`` through that buffer, which also fed the flop's logic loads. The scan restitch by leaf
moved the first buffer on the path to ``scan_out`` to the new last flop, ``u_cfg.request_wdata[7]``,
with the logic loads on it (review finding G8). The fix is in ``e5c3240``.

Figures that the run measured, on a block with that one wrong connection: 48,089 cells after
synthesis and 53,498 placed, 8,730.4 um2 of cell area (9,602.5 in 1.1), +33.4 ps of setup at SS in
the functional mode and +288.7 ps in shift, +2.3 ps of hold at FF and +22.8 ps at SS, no DRC
violation and no router marker, every mutant bar met (100% and 95%), and 8.0077 link cycles on the
RTL bench. None of them is signed off.

The own checks ran beside sign-off. The scan shift check and its bad case could not elaborate the
block's netlist, since the core tree's clock gates are ICGx4 and the check had a model only for the
bench's ICGx1 (review finding G10); with an ICGx4 model added, the same simulation of that netlist
gave SCAN PASS over 3,392 shifts in 273 s. The power report had no power figure to read.
The hold buffer report (``make hold-report``, ``hold_buffers_1_2_second_run.txt``) counts 1,419
hold buffers on the routed block, 2.7%
of the cells and 103.4 um2, 1,303 from global route and 116 from the ECO stage (4,945 on 1.1). By
the endpoints they reach, 169 buffers reach scan inputs, 570 SRAM inputs and 1,129 other flop
inputs, and 445 more than one class; of the other flop input pins reached, 381 are fed from input
ports. The macro path report read +9.0 ps of hold at
SRAM inputs at FF (``u_reconstruct.u_halo0_col2.u_macro/wd_in[49]``) and +2.0 ps for the block,
at ``u_gather.r0_data[250]`` from ``axi_rdata[250]``.
The hold loss tables (``make hold-loss``, ``hold_loss_1_2_second_run.txt``) read, at p99.9, 14.4 ps
lost at input ports and at SRAM inputs, 9.1 ps at other flop inputs and 9.3 ps on shift steps
between leaves from the end of global route to the routed extraction, and at most 6.3 ps at input
ports, 5.7 ps at other flop inputs, 5.4 ps at SRAM inputs and 6.2 ps on shift steps from that
extraction to the one after the ECO stage, which read +1.0 ps at worst with its 8 ps repair margin. Every other own check
passed: the Gray bus, clock, cell, spare, macro path, hold buffer and hold slack reports, the
four-state simulation, latency, views, abstract, floorplan and bench case checks, each with its bad
input, and the metal-only cone comparison's bad case.

Trial metal-only change
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-cones`` on that build found 2 of 11,341 registers with a changed cone and mapped them to
two tie moves, as on 1.1. ``make eco-metal-route`` stopped: the route of the 4 tie nets left 4
markers on M2, a spacing and three end-of-line markers between the tie-low net of REVISION bit 0 and
the held ``net3966``, whose M2 wire ends on the track of the tie cell's pin access (review finding
G9). The rest of the trial did not run in that build. On a copy of its folder, the route step with
at least eight access points a pin (``detailed_route -min_access_points 8``) left no marker, the
splice gave the 4 nets their wires, the comparison with the start passed (53,417 unchanged nets
identical), and the router's checker on the whole start and final databases read 239 markers on
each, none new. That setting is in the metal-only route from the commit after ``5077803``.

Scratch build of d2850a4
------------------------

A clean clone of ``d2850a4`` took the first release run's databases up to the tree stage (below)
and ran ``make eco``, beside the release run. Global route had no overflow and read -54.6 ps of
setup and -16.3 ps of hold before repair, as in the first run. After hold repair and the
legalization among locked cells it read +6.7 and +3.7 ps; the first closing round added 22 cells and
resized 3, and the stage ended at +43.5 ps of setup and +7.55 ps of hold in 24 minutes. Detailed
routing left no marker in 26 minutes.

The extraction of the routed block read +33.7 ps of setup and -4.5 ps of hold at FF (SRAM clock
pins at 8 ps more), with 25 endpoints under zero: SRAM inputs of the halo stores, the first gather
register from the AXI read data, and shift inputs. The loss of hold slack at FF from the end of
global route to the extraction (``make hold-loss`` tables, ``hold_loss_1_2_scratch.txt``) was larger
than on 1.1 at p99.9: 16.6 ps at input ports, 12.3 ps at other flop inputs, 17.8 ps on shift steps to
an earlier leaf, 11.9 ps to a later one, 2.7 ps on one leaf and 19.1 ps at SRAM inputs. One SRAM
input path read +14.6 ps on a fresh global route of the stage's database and -4.5 ps extracted: its
launching clock
arrived 6.3 ps earlier, its data 6.8 ps faster and the SRAM clock pin 5.9 ps later.

At ``d2850a4`` the ECO stage's repair, at a 2 ps hold margin, added 30 cells and took hold to +2.1 ps
on its parasitics. Its first round of a routed window (215 nets) still had 22 markers in the scratch
design after the router's fifth round of stubborn tiles, and the build was stopped there. The route
of the whole repaired block (``flow/eco_reroute.tcl`` of ``64f5598`` on that repaired database, with
the detailed routing stage's 12 threads and 20 rounds) ended with no marker after 10 rounds in 41
minutes, beside the release run's detailed routing. Its extraction read +32.6 ps of setup at SS and
-3.3 ps of hold at FF, with 12 endpoints under zero, at the SRAM inputs and the gather register of
the AXI read data, where the repair had left +2.1 ps. Against the routed block's extraction the whole
route moved hold at FF by 3.5 ps at most at input ports, 3.9 ps at SRAM inputs, 6.6 ps at other flop
inputs (5.9 ps at p99.9) and 3.3 ps on shift steps (second table of ``hold_loss_1_2_scratch.txt``).
So the ECO stage's hold margin became 8 ps at ``64f5598``.

First release run, stopped in the ECO stage
-------------------------------------------

The build (first run)
~~~~~~~~~~~~~~~~~~~~~

A clean clone of ``eab7858`` with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``.
Synthesis, floorplan, power grid, scan, placement and the tree stage ran there, and the run was
stopped in global route's hold repair once a scratch build with the same flow had ended that stage at
+16.2 ps of setup (finding G4, ``clock_gating_1_2.rst``). ``82e5eb6`` repairs setup again after hold
and changes nothing else. A clean clone of ``82e5eb6`` took that run's
databases up to the tree stage (``6_1_cts.odb`` and those before it, with their logs and reports),
whose inputs are the same at both commits, and ran ``make signoff SIGNOFF_ARGS=--record`` from global
route. After its detailed routing the ECO stage's setup margin changed (``6239ea6``, finding in
``clock_gating_1_2.rst``), and the run was stopped at the start of the ECO stage. The ECO stage then
ran four times, each in a clean clone with that run's databases up to the routed block
(``6_3_route.odb``, with global route's databases, logs and reports), by ``make signoff
SIGNOFF_ARGS=--record`` (ECO stage below): at ``6e3b72c``, stopped in its third round; at ``8020d27``
and ``d1baa7d``, which both stopped when ``repair_timing`` crashed; and at ``bef0349``. Only
``flow/eco.tcl`` and documents changed from ``82e5eb6`` to ``bef0349``, and only
``flow/global_route.tcl`` and documents from ``eab7858`` to ``82e5eb6``. No checkout was pulled
during a run. The copied files were given new times in stage order, so that make rebuilt only the
stages after them.

Tree stage (first run)
~~~~~~~~~~~~~~~~~~~~~~

Synthesis gave 48,100 cells. After the tree, 13 gated branches got a delay buffer in front of their
gates and every gated mean came within -7.6 and +18.6 ps of the ungated median of 323.6 ps at SS
(``gate_balance.txt``). Each SRAM clock buffer moved one tree buffer up, and the SRAM clock pins came
to 278.4 to 308.1 ps at SS against 299.6 to 322.5 ps before (``sram_clocks.txt``). The stage read
+39.3 ps of setup and -28.5 ps of hold (scan enable free) on placement estimates, and its port
registers' mean arrival was 329.0 ps with no register more than 12 ps ahead of it.

Hold slack before repair (``scripts/hold_slack.tcl``, ``hold_slack_1_2.txt``; 1.1 in
``hold_slack_1_1.txt``), at FF on the tree stage's database: with the chains stitched again by leaf,
9,984 shift steps stay on one leaf and 1,346 go between leaves, against 2,505 and 8,825 in 1.1. Steps
to a later leaf are at -9.7 ps at worst, 22 under zero (6 in 1.1, -4.9 ps); SRAM inputs at -28.5 ps,
144 under zero (351 in 1.1, -28.9 ps); input ports at -14.7 ps, 355 under zero (370 in 1.1); other
endpoints at -1.4 ps, 8 under zero (none in 1.1). With global-route parasitics, before the stage's hold
repair, SRAM inputs read -7.7 ps and 40 under zero, and input ports -15.6 ps and 370.

Global route (first run)
~~~~~~~~~~~~~~~~~~~~~~~~

Global route had no overflow. Before repair it read -54.6 ps of setup and -16.3 ps of hold, with the
scan enable free; the first gated block, before the fixes of ``45f38c2``, had read -67.6 ps of hold
there. Setup repair, the Vt swap (3,525 SLVT cells moved to LVT) and setup repair again gave +43.5
ps. Hold repair found 926 endpoints under the shift margin, then 49 under the other margins. The
tool's closing lines (RSZ-0032) name 77 and 25 inserted buffers, while its iteration table of the
first pass had reached 206 buffers by round 100, and the stage's database holds 1,188 cells named
``hold<N>`` (``scripts/hold_buffers.tcl`` below). The hold buffers and their legalization took setup
to +6.9 ps, and the second setup repair brought it back to +31.1 ps with 2 resizes; the slew rounds
added 10 buffers in the first round and none in the second. The stage ended at +31.1 ps of setup
and +0.8 ps of hold with the SDC's 8 ps.

Detailed routing (first run)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ended with no marker in 20 minutes, so no router marker was left for the ECO stage.

``scripts/hold_buffers.tcl`` on the routed block (``hold_buffers_1_2_routed.txt``) counts 1,188 hold
buffers, 2.2% of the cells and 86.6 um2 (1.0% of the cell area), all from global route, against
4,945 (7.7%) on the routed 1.1 block. By the endpoints they reach: 124 scan inputs (2,838 on 1.1),
496 SRAM inputs (1,187), 948 other flop inputs (1,893), none a crossing or an output port; 376 reach
more than one class, 371 of them SRAM inputs and other flops. Of the other flop inputs, 376 pins are
fed from input ports, 394 from flops and 48 from logic. The ECO stage adds its own.

ECO stage (first run)
~~~~~~~~~~~~~~~~~~~~~

The extraction of the routed block read no pin over a slew or capacitance limit (with the scan mode
free from ``8020d27`` on), setup at +19.6 ps and hold at -3.5 ps at FF, with SRAM clock pins
counting 8 ps more hold uncertainty. Each attempt:

.. list-table::
   :header-rows: 1

   * - Commit
     - Repair on placement estimates
     - Result
   * - ``6e3b72c``
     - 20% margin, as in 1.1: 12 buffers on 6 nets, then 2 resizes for setup (+33.5 ps) and 7 hold
       buffers (+2.3 ps)
     - routed rounds left 16 and 25 markers at the new buffers' nets; stopped in round 3 with 426
       markers in its first router pass
   * - ``8020d27``
     - left out
     - ``repair_timing`` crashed at its first resize (signal 11 in ``grt::GlobalRouter::addDirtyNet``)
   * - ``d1baa7d``
     - left out, placement estimates still made
     - the same crash
   * - ``bef0349``
     - no margin and a 1,000 um wire length limit: 1 buffer, then 2 resizes for setup (+33.5 ps)
       and 7 hold buffers (+2.3 ps); 8 cells added, 18 nets with changed pins
     - routed rounds at no halo: the router cleared its window in rounds 1, 3, 4 and 5 and left 3
       markers in round 2; the whole block then had 21 new markers after round 1, 5 after round 3,
       and 3 after rounds 4 and 5 (535 at the start). Round 6, at a halo of 0.5 um, took in 472 nets
       round the markers, and the router left 104 markers in it. The stage stopped with "markers
       left at every halo" after 101 minutes, and the run with it

Run alone on the routed block, the crash came with and without the guides written and went away once
``repair_design`` had run; with no margin it added one buffer where the 20% margin added twelve.

The 3 markers left after rounds 4 and 5 are one end-of-line keep-out on M5 at (101.71, 77.61) um,
whose only source is ``net2337``, the net from the placement buffer ``place2337`` at (113.62,
72.63) um to ``wd_in[99]`` of the flit transmitter 1 replay store. It entered the window round a
round-3 marker. The router's own check in the scratch design, where every other net is held as special wiring, read
no marker on it in rounds 4 and 5, and the check of the whole block read the same marker each time.

What the ECO stage was given
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair ended at +7.5 ps (its first pass, at the shift margin, over every endpoint) and +8.0 ps
(its second); the legalization of its buffers and the route of the nets they touched then took hold
to +0.8 ps, and setup to +6.9 ps, which the second setup repair brought to +31.1. The extraction of
the routed block read +19.6 and -3.5 ps: 11.5 ps of setup and 4.3 ps of hold lost from global route.
Two resizes for setup and seven hold buffers were enough to close both, and their 18 nets with
changed pins and the nets round them then took six rounds and did not route clean. A global route
stage that ends with its hold margin kept and setup above the ECO stage's margin plus that loss
would leave the ECO stage nothing to do on this block, as detailed routing left no marker.

Not run
~~~~~~~

The run stopped in the ECO stage, so fill, GDS, views, the sign-off command, the own checks,
``signoff run signoff/hxe.toml --release`` and the trial metal-only change on 1.2 did not run. No 1.2
figure of power, cell area, sign-off timing, IR drop, DRC or LVS exists, and release 1.2 is not
signed off.
