Release 1.1
===========

The release run
---------------

The build
~~~~~~~~~

A clean clone of ``1c4bdfe`` with an empty build folder built the routed block with ``make
build/hxe/6_3_route.odb`` in two hours. Its synthesized netlist and placed DEF came out byte for byte
equal to those of the first release run, and detailed routing again ended with the one short
against VDD at (202.4, 62.35) um. The checkout was then pulled to ``34f92c1``, and ``make signoff
SIGNOFF_ARGS=--record`` ran the ECO stage, fill, GDS and views, the sign-off command and the own
checks. During the stage's second round the checkout was pulled to ``e927c67``, which changes only
the stage's comparison of router markers, before that comparison first ran, and after the stage to
``5e18de6``, which changes only the metal-only procedure's abstract folder and the specification.
The ECO stage had already run in the same way in a test folder that started from copies of the
first release run's routed block, and its final DEF here is byte for byte equal to that one.

The signal layers M2 to M7 of this run's GDS (``make route-picture``) are in ``route_1_1.png``.

ECO stage
~~~~~~~~~

The extraction of the routed block read the same two nets over the slew limit as in the first
run, and the stage now buffers them before its other repairs::

   ECO: 24 slew and capacitance misses, setup 37.2 ps, hold 4.7 ps
   ECO: 1 markers left by the detailed router
   ECO: VDD via stack at (202.452, 62.37) um removed, 4 shapes
   ECO: u_gather.g_real\[3\].u_round.shifted\[27\] over a limit at 2 pins, BUFx4_ASAP7_75t_L at (183.49, 51.99) um drives 1 of its 1 loads
   ECO: net2708 over a limit at 22 pins, BUFx6f_ASAP7_75t_L at (205.91, 126.83) um drives 23 of its 81 loads
   ECO: 10 cells added, 0 resized, 0 moved, 18 nets with changed or moved pins

The first net runs 67 um from an AOI21x1 (``_55717_``) to its flop and carried 22.7 fF, and the
driver's own pin was at 354.9 ps, so the buffer sits at the driver. The second is a select net of
fanout 81 from a BUFx10 at (190, 106) um whose far loads, about 35 um away, were at up to 336.4 ps at FF
while the driver's pin was under the limit, so the buffer drives the 23 loads beyond the nearest one
over the limit. The other 8 cells are 4 buffers from ``repair_design`` on placement estimates and 4
hold buffers.

The nets were routed with every other wire held, in rounds judged on the whole block:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router markers
     - New markers on the whole block
   * - 1
     - 80
     - 4 (end of line on M2, ``_27328_`` and ``net2718``)
     - not checked
   * - 2
     - 81
     - 0
     - 11 corner spacing, all on rerouted nets
   * - 3
     - 92
     - 0
     - 1 corner spacing (``_27318_``, ``net5770``)
   * - 4
     - 93
     - 0
     - 1 corner spacing (``_27318_``, ``net5663``)
   * - 5
     - 94
     - 0
     - 1 end of line on ``net2713`` alone, a net with its start wiring

::

   ECO nets: 64270 at start, 64176 unchanged nets identical, 0 differ
   ECO nets: 94 changed, 94 carry the routed wiring, 89 with new wires, 0 removed
   ECO comparison: PASS
   ECO markers: 215 at start, 214 final, 1 new, 2 gone, 0 on changed nets
   ECO markers: PASS, 1 new markers of kinds that the start has
   ECO: 0 pins over the slew or capacitance limit after the ECO, see build/hxe/reports/eco_limits.rpt

The router in the scratch design reported no corner spacing marker against held wires in rounds 2
to 4, although the whole block then had them. Each round adds the markers of the last, so their nets
are routed as regular nets in the next. The marker of ``net2713`` in round 5 lies on M3, at no
rerouted net, and the router's checker run on a box round it read the same markers on the routed
block before the ECO, so the stage passes such markers. In the test folder a round at a 0.5 um halo
after the first took in 138 nets at the crowded east edge and had over 2,000 markers after five
router iterations, so the stage now allows five rounds with no halo first. The stage took 100
minutes, of which the start check and four whole-block checks took about 20.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` printed::

   SIGNOFF PASS hxe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/hxe.toml --release --out build/signoff_release`` on the same build::

   SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A few item lines of the first::

   slew/func/SS: 0 pins over; worst _81491_/B 0.3046 ns (at most 0.32)
   setup/func/SS: 0.037712 ns (at least 0), corner_ready to u_corner_order.queue_count[1]/D
   hold/func/FF: 0.007939 ns (at least 0), u_flit_rx0.link_data[113]/QN to u_reconstruct.u_halo0_col1.u_macro/wd_in[49]
   port_skew/func/SS/core_clk: 0.018492 ns (at most 0.05), u_gather.r0_data[159]/CLK at 0.3023, mean 0.2839; 0 of 1266 port registers over
   drop/VDD: 2.2206 % (at most 3), 15.5 mV at u_corner_order.u_corner_col1.u_macro (163.178, 75.84)
   rules: 0 violations
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

The recorded figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 release
     - 1.1 release
   * - setup slack (ns)
     - 0.027719
     - 0.037712
   * - hold slack (ns)
     - 0.007554
     - 0.007939
   * - cell area (um2)
     - 9,404.04
     - 9,602.55
   * - cells after synthesis
     - 55,699
     - 55,847
   * - wire length (um)
     - 486,839
     - 498,358
   * - power (mW)
     - 94.5891
     - 94.9247

Own checks
~~~~~~~~~~

Every own check passed on the same database, each bad case failing as it must:

- ``scan-sim``: 8 chains of 3 x 3,264, 4 x 367 and 78 flops with the 130 spare flops, every flop
  matched, 3,392 shifts.
- ``xsim``: 0 unknown samples after reset in the RTL.
- ``clock-report``: core 324.8 ps and 41.9 ps at SS (9,865 sinks, 119 spare), lanes 207.7 to
  217.6 ps, cfg 166.8 ps; core port registers -20.4 / +12.8 ps at SS and -15.1 / +8.2 ps at FF.
- ``gray-report``: 8 buses, 90.5 to 130.5 ps at SS, spread at most 31.1 ps with clock arrivals.
- ``cell-report``: SLVT 9.0%, 58.2% routed utilization, no signal wire in the 1,122 corridor
  tracks.
- ``latency``: 13 to 15 core cycles at a fill of 8.
- ``views-check``: port arcs within 0.1 ps of the block's timing at SS and FF.
- ``macro-report``: the worst FF hold at an SRAM input is the block's worst, +7.9 ps.
- ``spare-report``: 1,820 spares in 130 groups, 1.99% of the design's own cell area, every lane
  spare in its fence, REVISION reading 0x0101.
- ``abstract-check``: the 1.1 LEF against the pin table of 1.0, same size, 1,300 pins (1,316
  shapes), 34 M7 corridors free, M1 to M8 obstructed but pin access and the corridors.
- ``hold-report``: 4,945 hold buffers, 7.7% of the cells, 2,838 of them reaching scan inputs, 1,187
  SRAM inputs, none a crossing or an output port, and 1,893 other flop inputs.
- ``floorcheck``, ``bench-cases-bad`` and ``eco-cones-bad`` passed as well.

Trial
~~~~~

In the same checkout, ``make eco-cones`` found 2 changed registers of 11,341 and two pin moves, each
from one tie cell of a REVISION bit to the other, and ``make eco-metal-route`` applied them to
``build/hxe/6_final.odb``::

   ECO cells: 184060 at start, 184060 final, 0 added, 0 removed, 0 moved, 0 resized, 0 otherwise changed
   ECO fill: 114177 of 114177 fill cells identical
   ECO nets: 64270 at start, 64266 unchanged nets identical, 0 differ
   ECO nets: 4 changed, 4 carry the routed wiring, 4 with new wires, 0 removed
   ECO comparison: PASS

``make eco-reports`` passed the clock report (core 324.8 ps and 41.9 ps at SS, port registers -20.4
/ +12.8 ps, as on the start), the Gray bus report (8 buses) and the spare report, which reads
REVISION as 0x0102. ``make eco-signoff SIGNOFF_ARGS=--record`` printed::

   SIGNOFF PASS hxe-revision_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check found no change to the base layers, pins, pin order, outline, ports or clock
tree of the 1.1 database, and its goals held: 0 cells added, removed, resized or moved, and 4 nets
rerouted, the four nets that the two pin moves touched. Its figures are in ``runs/signoff.csv``
under ``hxe-revision_1_2``. The trial is not a release.

The first release run
---------------------

The build
~~~~~~~~~

A clean clone of ``a83301e`` with an empty build folder built the routed block with ``make
build/hxe/6_3_route.odb``. Its synthesized netlist, placed database and clock tree database came out
byte for byte equal to those of the second 1.1 flow (``flow_1_1_second.rst``), and detailed routing
again ended with the one short against VDD at (202.4, 62.35) um. The ECO stage was then rewritten
(``a449340``, ``b495e07``), the checkout was pulled to ``b495e07``, and ``make signoff
SIGNOFF_ARGS=--record`` built the ECO, fill, GDS and views and ran the sign-off command and the own
checks on that database. No input of the stages before the ECO changed between ``a83301e`` and
``b495e07``.

The signal layers M2 to M7 of this run's GDS (``make route-picture``, ``flow/route_picture.py``) are
in ``route_1_1_first.png``.

Global route and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   Slew repair round 1: 25 cells added, 1 resized
   Cells joined to lane fences after slew repair: 2
   Slew repair round 2: 0 cells added, 0 resized
   worst slack max 37.53
   worst slack min 7.20

Detailed routing took 38 min 31 s on twelve threads and left one marker::

   violation type: Short
   	srcs: net:VDD net:net7805
   	bbox = (202.4070, 62.3530) - (202.4100, 62.3870) on Layer M3

ECO stage
~~~~~~~~~

The stage extracts the routed block in a session of its own and judges it::

   ECO: 24 slew and capacitance misses, setup 37.2 ps, hold 4.7 ps
   ECO: 1 markers left by the detailed router
   ECO: VDD via stack at (202.452, 62.37) um removed, 4 shapes
   ECO: 1 supply via stacks removed
   ECO: 8 cells added, 0 resized, 0 moved, 14 nets with changed or moved pins

The 8 cells are 4 buffers that ``repair_design`` put on two nets that the placement estimates read
over the limit, not the two nets of the extraction, and 4 hold buffers. The nets to route again are the 14 nets with new pins, 47 nets with wires over the new cells and the marker's own net,
routed with every other wire held::

   ECO window: halo 0.0 um, 8 cells and 1 markers, 14 nets with changed pins, 48 nets with wires in the window (47 at cells, 1 at markers)
   ECO guides: 62 of 62 nets to route, 14 from the repaired block's global route, 48 from the routed block
   ECO route: 0 markers left by the detailed router
   ECO: routed with a window of 0 um
   ECO nets: 64268 at start, 64206 unchanged nets identical, 0 differ
   ECO nets: 62 changed, 62 carry the routed wiring, 58 with new wires, 0 removed
   ECO comparison: PASS

The router's checker on the whole block, against the routed block before the ECO::

   ECO markers: 215 at start, 215 final, 2 new, 2 gone, 2 on changed nets
     Short: 1 -> 0
     new: Corner Spacing on M3 at (31.3380, 16.6060) - (31.3560, 16.6090) (net:_07618_ net:_52157_)
     new: Corner Spacing on M3 at (121.9140, 134.3980) - (121.9320, 134.4010) (net:net3611 net:_34813_)
   ECO markers: PASS, 2 new markers of kinds that the start has

The stage took 34 minutes, of which the two whole-block checks took about 10. The whole route of the
earlier ECO took 60 and moved every net.

How the stage came to this
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each step was tried on the routed block of the second 1.1 flow:

- A global route inside the scratch design, as the metal-only procedure has it, sees none of the
  held wires. With the 62 nets it left 4 markers, and a window of 599 nets gave 30,525 markers in its
  first round and 11,368 after three. Guides from a global route of the whole repaired block for
  the nets with new pins, and the routed block's own guides for the rest, routed the 62 nets clean
  but for the short.
- Windows of 119 and 244 nets round the short (58 and 230 of them near it) began with 3,927 and
  5,550 markers, and the larger still had 5,808 after three rounds. The router's stock rounds on the
  119 nets went from 518 to 362 markers in two, and their markers lay within a few um of the short,
  where input hold buffers crowd the east edge beside the read data pins.
- The short is a wire of ``net7805`` on the M3 track at x = 202.401 um that crosses a VDD via stack
  from the M2 rail at y = 62.37 um to the M5 strap at x = 202.452 um. The stack's M3 pad reaches from
  202.407 um, 6 nm into that track. Removing the stack's four shapes (VIA23, the M3 pad, VIA34,
  VIA45) cleared it.
- Extraction in the stage's own session reorders the wires of every net in the database. The block
  written from that session read 77,325 markers on the router's checker against 215, so extraction now
  runs in a session that writes only the SPEF.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` at ``b495e07`` printed::

   SIGNOFF FAIL hxe (not signed off): 26 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` failed on slew at every corner of both modes::

   fail slew/func/SS: 18 pins over; worst u_gather.g_real[3].u_round.aligned_q[4]/D 0.3586 ns (at most 0.32), _55717_/Y 0.3548 ns (at most 0.32)
   fail slew/func/TT: 15 pins over; worst _65778_/B 0.3219 ns (at most 0.32), _65779_/A1 0.3217 ns (at most 0.32)
   fail slew/func/FF: 22 pins over; worst _65778_/B 0.3364 ns (at most 0.32), _65779_/A1 0.3362 ns (at most 0.32)

These are the two nets that the ECO stage's extraction had read over the limit: the net from
``_55717_`` (AOI21x1, the strongest AOI21 of the kit) to ``aligned_q[4]``, and a select net of
fanout 22 from a BUFx10 (``place2709``). The stage's ``repair_design`` judges placement estimates,
found two other nets and buffered those, so neither of the two was touched (design review E6).

``routing`` failed on the two corner spacing markers that the held route of the ECO left::

   fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _07618_ and _52157_ at 31.347 16.608 um, _34813_ and net3611 at 121.923 134.399 um

The stage had passed them, since the routed block already carried markers of that kind. It now
judges each window on the whole block and widens it round any new marker (``5119a16``).

Every other check passed: slack (36 items), corners, clocks, sdc, constrained, exceptions, drc,
lvs, ir, power, gatesim, rtl, equiv, crossings, bench, coverage and mutants (90.0% and 80.0% by the
design's own bench, survivors 17 and 93 as in 1.0). The figures written by ``--record``, which are
not committed since the run failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 release
     - 1.1 run
   * - setup slack (ns)
     - 0.027719
     - 0.037823
   * - hold slack (ns)
     - 0.007554
     - 0.007939
   * - cell area (um2)
     - 9,404.04
     - 9,602.3
   * - cells after synthesis
     - 55,699
     - 55,847
   * - wire length (um)
     - 486,839
     - 498,354
   * - power (mW)
     - 94.5891
     - 94.9248

Own checks
~~~~~~~~~~

The own checks ran beside the sign-off command on the same database. ``scan-sim`` and
``scan-sim-bad`` failed in the scan trace, which called a spare flop's name as a command, and
``xsim`` and ``xsim-bad`` failed to elaborate the RTL for want of models of the tie cells behind
the revision bits. Both faults are in the checks (fixed at ``af4d876`` and ``5119a16``). With the
fixes, ``make xsim xsim-bad`` passed (0 unknown samples, the bad case failing as it must), and
``make scan-sim`` from a checkout of ``5119a16`` on this run's database passed: chains of 3,264 x 3,
367 x 4 and 78 flops, every one matched, 3,392 shifts. The clock
report passed at both corners on this database: core 9,865 sinks (119 spare flops), 324.7 ps
insertion and 41.8 ps skew at SS, core port registers -20.4 / +12.8 ps; at FF 203.6 ps and 27.2 ps,
-15.1 / +8.2 ps. The Gray bus report passed (8 buses).

Trial
~~~~~

In the same checkout, ``make eco-cones`` found the two changed registers and two pin moves, ``make
eco-metal-route`` applied them to ``build/hxe/6_final.odb``::

   ECO cells: 184054 at start, 184054 final, 0 added, 0 removed, 0 moved, 0 resized, 0 otherwise changed
   ECO fill: 114173 of 114173 fill cells identical
   ECO nets: 64268 at start, 64264 unchanged nets identical, 0 differ
   ECO nets: 4 changed, 4 carry the routed wiring, 4 with new wires, 0 removed
   ECO comparison: PASS

and ``make eco-reports`` built the trial's GDS and views and passed the clock report (core 324.7 ps
and 41.8 ps at SS, the same as the start), the Gray bus report (8 buses) and the spare report. ``make
eco-signoff SIGNOFF_ARGS=--record`` was running at the time of this record; its ``frozen`` check
had passed its 6 items, and its goals (no cell added, removed, moved or resized, 4 nets rerouted)
had not been judged yet. Since it starts from the 1.1 database above, it inherits that database's
faults: ``electrical`` failed on the same slew pins and ``routing`` on the same two corner spacing
markers, while lvs, crossings, equiv, macros, parasitics, slack, corners, power, ir, coverage and
bench had passed.
