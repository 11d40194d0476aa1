Mooneye-HXE integration notes
=============================

These notes are for the team that places ``hxe`` in the node ASIC. The block is flat, in ASAP7, and
is handed off as a hard macro with its abstract, a Liberty model at SS and FF, the netlist, the
parasitics of each corner and the constraints of both modes. What the ports do is given in the
interface specification (Mooneye-HXE interface specification), and the clocking and floorplan in the
specification (Mooneye-HXE specification, Clocks and resets, Floorplan, Clocking).

Release 3.0 is the third set of base layers, with the same outline, pins, corridors and abstract as
1.0. A receiver whose link goes Down during an exchange fills the rest of it, so a neighbour's core
reset no longer stops the other link, and the corner stream carries a link of twelve reals 0x8000
for each release position that the ended exchange never brought (interface specification,
Revisions). REVISION reads 0x00000301. It is signed off, with the design and flow of ``7fe9955``:
SIGNOFF PASS (28 checks passed) on the build of the second 3.0 layout run (run record Release 3.0),
with setup +39.7 ps at SS, hold +2.8 ps at FF, power 86.53 mW and 9,075.5 um2 of cells, and its core
tree reaches 327.7 ps with 76.5 ps of skew at SS. The hand-off views of 3.0 come from that build.
Its GDS has SHA-256 ``1c9658f5...52025a``. The figures below are those of releases 2.0 and 1.2, as
each section names.

Release 2.0 is the second set of base layers, with the same outline, pins, corridors and abstract as
1.0 and the repairs listed in the interface specification (Revisions), among them ERRORS bits 9:8
(LINK_DOWN), the rule that a core reset of either end ends the exchange on the link, and a
``core_rst_n`` of at least 20 ns. It is signed off, with the design and flow of ``f7e3463``. Its
release run (run record Release 2.0), ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of that
commit from an empty build folder, gave SIGNOFF PASS (28 checks passed), with setup +34.2 ps at SS,
hold +1.2 ps at FF, power 86.55 mW and 8,902.4 um2 of cells, and its core tree reaches 328.2 ps with
74.2 ps of skew at SS. The hand-off views of 2.0 come from that build (Hand-off views). The figures
below are those of release 1.2 unless a section names another release.

Release 1.2.1 is a metal-only revision of release 1.2: the same base layers, pins, abstract and
clock trees, with ERRORS bit 7 (START_IGNORED) added on spare cells and REVISION reading 0x00000102
(Revision register, Metal-only changes). Its release run, in a clean clone of ``aab1ea3`` on the released 1.2
database, gave SIGNOFF PASS from ``signoff run signoff/hxe_revision_1_2_1.toml --record`` (29 checks
passed) and from the same configuration with ``--release`` (30 passed), with no cell added, removed,
moved or resized and 26 nets rerouted. Its figures are those of 1.2 below unless a section names
1.2.1: power 85.63 mW, setup +33.2 ps at SS, hold +3.8 ps at FF, SRAM input hold +10.7 ps at FF.
The hand-off views of 1.2.1 come from ``make eco-layout`` into ``build/eco/revision_1_2_1/views``
in a checkout of ``aa3ea52``, since this tree's build no longer includes that target (Hand-off views). Run record Release 1.2.1 gives the verdicts and how the build was made.

Release 1.2 is signed off, with the design and flow of commit ``a669e16``. In its release run, ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of that commit, from databases of earlier stages that
clean clones of earlier commits with the same stage inputs had built, gave SIGNOFF PASS from the sign-off
command (28 checks passed, and the frozen, antenna, rebuilt, levels, faults and record checks do not
apply to this configuration). ``signoff run signoff/hxe.toml --release --out build/signoff_release``
on the same build gave SIGNOFF PASS as a release (29 checks passed, and the frozen, antenna, rebuilt,
levels and faults checks do not apply). Every own check that ``make signoff`` runs passed on the same
database. The run record (Release 1.2, in the runs folder) gives the verdicts and how the build was
made. Every figure below is release 1.2's, from that run and that build, unless it names another
release, and each names the command that made it. ``make margin-report`` and the trial metal-only
change are not part of ``make signoff`` and were run on the same build.

Release 1.2 keeps the function, die, pins, corridors and power grid of 1.1 and takes back power and
hold buffers (Mooneye-HXE specification, Power and hold recovery). The core's register banks that are
loaded one entry or slot at a time are clock gated, each SRAM clock leads the registers that launch
into its macro, and the scan chains are stitched again by clock leaf after the tree. Hold is repaired
at global route instead of at the tree stage, and global route ends with closing rounds of slew, setup
and hold repair. The ECO stage runs only when the extraction of the routed block has something to
repair, and it then routes the whole repaired block again with the power grid as designed. A last
hold stage moves logic cells on the paths still short of hold to RVT cells of the same footprint,
without touching a wire.
Against 1.1, the 1.2 block takes 85.6 mW on the workload instead of 94.9 mW. It keeps setup and hold at every
corner in both modes, with less room. The worst setup is +33.2 ps at SS, at an output port (+37.7 ps
in 1.1), and the worst hold +3.8 ps at FF, from an input port (+7.9 ps at an SRAM input in 1.1). Its
core tree reaches 334.4 ps with 75.4 ps of skew at SS (324.8 and 41.9 ps in 1.1), and the core port
registers lie within -23.8 and +11.0 ps of their mean at SS and -15.9 and +9.8 ps at FF.

Release 1.1 added the revision register, spare cells and a metal-only change procedure, and kept the
outline, the pins and the corridors of 1.0. Its release run gave SIGNOFF PASS from ``make signoff``
and from ``signoff run signoff/hxe.toml --release``, and every own check passed on the same database
(the run record Release 1.1 in the runs folder, checkout at ``5e18de6``). Against 1.0, the 1.1 block
kept setup and hold at every corner in both modes (worst +37.7 ps setup at SS and +7.9 ps hold at
FF), a core tree of 324.8 ps and 41.9 ps of skew at SS, and core port registers within -20.4 and
+12.8 ps of their mean at SS and -15.1 and +8.2 ps at FF. The figures below that name release 1.0
come from its release run (``make signoff SIGNOFF_ARGS=--record`` and ``signoff run signoff/hxe.toml
--release`` at commit ``4d31859``, on the routed block that ``make route`` built at ``dab11f5``, whose
flow inputs are those of ``4d31859``), and its run record (Release 1.0, in the runs folder) gives the
verdicts.

Abstract
--------

The die is 212.436 x 151.740 um (32,235.0 um2), with the core 2.16 um inside it on every side. The
abstract ``hxe.lef`` has the die as its size, the signal pins on the die edge and the supply pins on M9.
In release 1.0 its obstructions followed the block's own shapes, with the M7 corridors left free.
From release 1.1 the abstract obstructs M1 to M7 over the whole block except the M7 corridors and the
pin access of each signal pin (the pin shape and one track pitch inward from it), so the chip routes
over the block in the corridors only. M8 is obstructed over the whole block, since the chip's M8
grid must stay off the block's own. The size and pins are unchanged from release 1.0, as ``make
abstract-check`` shows against the committed pin table of the 1.0 abstract. On release 1.2 it compared
1,300 pins (1,316 shapes), found the 34 corridors free of obstructions and pins, and found no gap in
the obstructions of M1 to M8 other than the pin access and the corridors (release run).

Signal pins
~~~~~~~~~~~

The pin positions are those of the abstract (pin centres). Positions run south to north on the west and east
edges and west to east on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Position (um)
   * - lane 0
     - 34
     - west
     - M4
     - 112.764 to 114.348
   * - lane 1
     - 34
     - west
     - M4
     - 75.900 to 77.484
   * - lane 2
     - 34
     - west
     - M4
     - 74.268 to 75.852
   * - lane 3
     - 34
     - west
     - M4
     - 37.404 to 38.988
   * - corner stream (``corner_*``)
     - 194
     - east
     - M4, M6
     - 42.448 to 50.576
   * - memory read (``axi_*``)
     - 580
     - east
     - M4, M6
     - 50.604 to 79.356
   * - staple stream (``staple_*``)
     - 291
     - east
     - M4, M6
     - 101.196 to 110.748
   * - register port (``cfg_*``)
     - 77
     - north
     - M5
     - 104.412 to 108.060
   * - core clock and reset (``core_*``)
     - 2
     - south
     - M5
     - 105.948 to 106.236
   * - scan (``scan_*``)
     - 18
     - south
     - M5
     - 70.812 to 106.476

Each lane's pins lie beside its fence, lanes 0 and 1 in the north half and lanes 2 and 3 in the south
half. ``core_clk`` sits on the M5 track nearest the middle of the south edge, straight below the root
of the core tree.

M7 corridors
~~~~~~~~~~~~

The block routes signals on M1 to M7 and keeps vertical M7 corridors free for node buses that cross
it. The M7 tracks run at x = 0.016 + 0.064 k um. One corridor lies in every 96 tracks, and each is
wide enough that the corridors hold a third of all M7 tracks (``flow/floorplan.tcl``), with its
edges between tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - corridors
     - 34
   * - width
     - 2.112 um (33 tracks)
   * - pitch
     - 6.144 um (96 tracks)
   * - first corridor
     - x = 1.968 to 4.080 um
   * - last corridor
     - x = 204.720 to 206.832 um
   * - corridor tracks
     - 1,122 of 3,319 (33.8%)
   * - M7 tracks free over the whole height in the abstract
     - 1,122 of 3,319 (33.8%), the corridors alone, from release 1.1 (2,703 in release 1.0)

The corridors carry no M7 shape of the block, and the abstract shows them free. Since release 1.1
the abstract obstructs every other M7 track, so node buses can cross the block in the corridors
only. The two track counts come from the views check (``make views-check``). The routed database has
no signal wire in any corridor (``make cell-report``, release run: 0 of 1,122 corridor tracks, as in
releases 1.0 and 1.1).

Power grid
~~~~~~~~~~

M8 and M9 carry only the power grid. The M9 straps are the block's supply pins, and the chip lands
its grid on them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width
     - Pitch
     - In the abstract
   * - M7
     - one VDD and VSS pair every 24.576 um, between corridors
     - 0.544 um
     - 24.576 um
     - obstruction
   * - M8
     - horizontal
     - 1.6 um
     - 20.0 um
     - obstruction
   * - M9
     - 9 VSS straps from x = 9.36 um (y = 2.151 to 149.589 um), 9 VDD straps from x = 12.56 um (y = 2.151 to 150.160 um)
     - 1.6 um
     - 24.576 um
     - pins ``VSS`` and ``VDD``

The static IR drop inside the block is 2.18% (15.3 mV) of the supply on VDD and 2.08% (14.6 mV) on
VSS, both worst at the SRAM ``u_corner_order.u_corner_col1.u_macro``, against the specification's
limit of 3% a rail (2.22% in releases 1.0 and 1.1). It was computed at the block's power on the
sustained workload at TT, with the grid fed at its M9 pins (sign-off, release run). So the chip's grid
may drop at most 0.81% of the supply (3% less 2.182%, rounded down) between its bumps and the block's
M9 pins, since the two drops add.

Clocks
------

All six clocks are asynchronous to each other. The chip provides each at its pin and never relates
them. The lanes' receive clocks come from the PHY and the configuration clock from the management
fabric, so no clock of the block needs to be balanced against another.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Shift
   * - ``core_clk``
     - node PLL
     - 1.0 GHz
     - 100 MHz
   * - ``lane0_clk`` to ``lane3_clk``
     - PHY, recovered per lane
     - 1.0 GHz within 100 ppm (constrained at 0.9999 ns)
     - 100 MHz
   * - ``cfg_clk``
     - management fabric
     - 200 MHz
     - 100 MHz

Each tree is built inside the block from its pin. From release 1.2 the core's register banks that
are loaded one entry or slot at a time, and hold their value otherwise, are clocked through the
clock gate wrapper ``hxe_clock_gate``, one gate per entry or slot (33 gates over 4,116 flops). The
lane storage entries have been gated in the same way on their lane clocks since release 1.0. Every
gate takes ``scan_en`` as its test enable. The port registers and the Gray pointer launch and
capture flops stay on ungated leaves, so the port register window and the crossings do not depend on
a gate.

The core tree holds the gates, built as ICGx4, with up to three delay buffers in front of each gate
whose branch arrives more than 10 ps ahead of the median of the ungated registers at SS (13 buffers on
13 gates in release 1.2, tree stage report ``gate_balance.txt``). From release 2.0 a gate whose branch
arrives more than 20 ps after that median is first moved one tree stage up (three gates in 2.0, with
15 delay buffers on 14 gates). Each SRAM clock pin has a buffer of
its own, which is moved up the register tree until the SRAM arrives 40 ps (SS) ahead of the earliest
register that launches into it, unless that move would take the SRAM more than 70 ps ahead of the
latest register clock pin, which keeps the core tree within its 80 ps skew limit. On the 1.2 tree,
with placement estimates, one SRAM reached the 40 ps, and the 11 SRAMs arrive from 3.0 to 44.2 ps
ahead of their earliest launching register (tree stage report ``sram_clocks.txt``). The table gives
the range of late arrivals at the sinks (register and SRAM clock pins, not the gates), with 5% OCV and
the constraints' port driver, on the routed block of release 1.2 (``make clock-report``, release run).
The sinks include the spare flops (Spare cells).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - ``core_clk``
     - 9,865
     - 259.0 to 334.4
     - 75.4
     - 161.2 to 214.8
     - 53.5
   * - ``lane0_clk``
     - 381
     - 195.0 to 208.3
     - 13.3
     - 115.9 to 122.6
     - 6.7
   * - ``lane1_clk``
     - 381
     - 195.8 to 210.0
     - 14.2
     - 116.3 to 122.3
     - 6.0
   * - ``lane2_clk``
     - 381
     - 195.4 to 207.4
     - 12.0
     - 116.3 to 121.2
     - 4.9
   * - ``lane3_clk``
     - 381
     - 196.8 to 206.6
     - 9.8
     - 115.6 to 120.7
     - 5.1
   * - ``cfg_clk``
     - 82
     - 120.6 to 128.2
     - 7.5
     - 68.2 to 74.3
     - 6.1

The core tree's skew at SS is 75.4 ps against the specification's limit of 80 ps (51.1 ps in release
1.0 and 41.9 ps in 1.1). On release 2.0 the core tree reaches 254.0 to 328.2 ps with 74.2 ps of skew at
SS and 157.7 to 207.6 ps with 49.9 ps at FF, and its 1,266 port registers lie within -22.7 and +8.0 ps
of their mean at SS (``make clock-report``, release run of 2.0). The 1,266 core port registers lie within -23.8 and +11.0 ps of their mean
arrival of 315.2 ps at SS, and within -15.9 and +9.8 ps of 199.3 ps at FF (same run). The Liberty
model gives the insertion from the pin without a driver and without OCV, as ``min_clock_tree_path``
and ``max_clock_tree_path`` (269.2 ps rise at the latest for ``core_clk`` at SS, 267.6 ps in release
1.0 and 257.8 ps in 1.1). The chip's own tree reaches the pin, so the chip adds its own delay to
those figures.

Resets
------

Each domain has its own active-low reset, asserted at any time and released through a two-flop
synchronizer in every clock that it reaches. Any reset may be asserted alone or with the others.
Every clock that a pin reaches must run while the pin is low. The specification requires no order
at power-up. The core starts no register access while it sees ``cfg_rst_n`` low, so a power-up value
in the register port cannot perform an access.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clocks it reaches
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - ``core_clk``, ``lane0_clk`` to ``lane3_clk``
     - 20 ns, which covers the register handshake (specification, Minimum reset lengths)
     - every core register, both links (they start initialisation), and both sides of all four elastic
       buffers
   * - ``laneN_rst_n``
     - ``laneN_clk``, ``core_clk``
     - 8 ns
     - lane N's input register, word lock and both sides of its elastic buffer. The link state is
       kept, and replay recovers what was lost.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 40 ns
     - the register port's request, acknowledge and read data. The register file is kept.

These points need the chip's attention:

- ``core_rst_n`` is also the ARESETn of the memory read port. The chip must reset the interconnect
  side of that port with the same pin, because no read data is owed after a core reset.
- The handshake outputs (``axi_arvalid``, ``axi_rready``, ``staple_valid``, ``corner_valid``,
  ``cfg_ack``) fall at the clock edge at which their domain enters reset, two edges after the pin
  falls.
- A lane whose clock is stopped keeps its write side until its clock runs for 8 cycles with the reset
  low.
- After a core reset, software reads STATUS before it repeats a START (specification, Register port).
- A core reset at either end of a link ends the exchange on that link at both ends, and
  ``ERRORS.LINK_DOWN`` shows it at the end that stayed up. Software at each end starts the next
  exchange once the link is Up, and the two ends agree which links it carries (specification, Link
  initialisation). Both ends of a link must carry release 2.0 or later for this rule, since a 1.x end
  restarts its exchange instead.
- In shift mode the reset synchronizers pass their pins straight through, so every reset pin must be
  held high while the chains shift.

The reset pins are timed with a bound of 1.0 ns from the pin, ignoring clock latency, and their hold
is not checked.

Port budgets
------------

The block meets the specification's budgets at every port at SS and FF. The chip's side of each budget
is the rest of the period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, min / max
     - Output delay, min / max
     - Counted from
   * - lane receive
     - ``laneN_rxd``
     - ``laneN_clk``
     - 400 / 400 ps
     -
     - the lane clock at the pin
   * - lane transmit
     - ``laneN_txd``
     - ``core_clk``
     -
     - 0 / 400 ps
     - core reference register
   * - memory read and both streams
     - ``axi_*``, ``staple_*``, ``corner_*``
     - ``core_clk``
     - 0 / 500 ps
     - 0 / 500 ps
     - core reference register
   * - register port
     - ``cfg_*``
     - ``cfg_clk``
     - 0 / 2.5 ns
     - 0 / 2.5 ns
     - configuration reference register
   * - scan
     - ``scan_in[k]``, ``scan_out[k]``
     - the chain's clock
     - 0
     - 0
     - the chain's reference register, and a bound of 1.0 ns ignoring clock latency

Port budgets count from the clock arrival at the block's registers, not from the pin. The hand-off
constraints express this with ``-reference_pin`` on every port delay of a core or configuration
port. It names the clock pin of the register nearest the mean clock arrival at every corner, which is
chosen again each time the constraints view is written, so it can differ from one release to the
next. For the views of release 1.2 these are:

- ``u_reconstruct.g_entry[2].received[50]/CLK`` for the core clock, whose registers' mean latency is
  291.1 ps at SS (sign-off, release run, against 288 ps in release 1.0 and 283.9 ps in 1.1),
- ``u_cfg.request_wdata[5]/CLK`` for the configuration clock.

In release 1.0 they were ``u_reconstruct.g_multiplier[3].u_multiplier.multiplicand_q[12]/CLK`` and
``u_cfg.u_acknowledge_sync.sync_out/CLK``, and in release 1.1 ``u_reconstruct.accumulator_sum[56]/CLK``
and ``u_cfg.request_address[3]/CLK``.

So an east output is valid at most 470 ps (the 1.0 ns period less the 500 ps budget and 30 ps of
uncertainty) after the core clock reaches the reference register, and an east input may arrive up
to 500 ps after that edge. A minimum delay of 0 means that an output changes no earlier than that
edge, with the 8 ps hold margin, and that an input may change from that edge on.

Every input is driven by ``BUFx2_ASAP7_75t_L``, clock pins included, and every port is loaded with
10 fF. The Liberty model carries neither. Its arcs start at the pin with the chip's own slew, and its
output tables take the chip's load.

Liberty model
~~~~~~~~~~~~~

The model ``hxe_slow.lib`` and ``hxe_fast.lib`` is written from the routed database with the
functional constraints, one corner in a session of its own and without port drivers. It holds a
setup and hold arc at every input, the latest clock to output at every output, and the clock tree
paths, all without OCV. The chip applies its own OCV to these arcs as to any cell.

- ``write_timing_model`` starts each output table at the port net's own capacitance instead of at no
  external load, and its arcs leave out part of the delay of the wire from an output's driver to the
  pin. On the closure database of release 1.0 the views check found clock to output up to 8.1 ps
  fast at SS and 10.8 ps at FF on 6 arcs (``axi_araddr[35]``, whose driver sits 12.9 fF of wire from
  its pin), against the 5 ps that it allows. The flow now times every output at the pin in a session
  of its own at the constraints' 10 fF (``flow/views_ports.tcl``), moves each output table along its
  load axis by the port net's capacitance, and then moves its delay and transition values so that
  they equal that time at 10 fF. Away from 10 fF the tables follow the driver's slope. In release
  1.2 the wire added 0.4 to 2.7 ps of delay at SS and 0.4 to 2.3 ps at FF, the most at
  ``lane2_txd[10]`` at both corners, and up to 9.7 ps of transition at SS (``cfg_rdata[0]``) and
  9.3 ps at FF (``lane2_txd[10]``). 555 of the 1,250 transition tables at SS and 209 at FF grew by
  5 ps or more, and no delay table (``make views``, release run). In release 1.0 the wire had added
  up to 8.1 ps of delay at SS and 10.8 ps at FF and up to 59 and 67 ps of transition
  (``axi_araddr[35]``), and in release 1.1 up to 8.4 and 11.6 ps of delay and 69.0 and 78.7 ps of
  transition (``axi_araddr[24]``).
- The views check holds each corner's model to the block's own timing in a separate sta session on the
  hand-off netlist, parasitics and functional constraints. All 1,250 clock-to-output arcs and the 60
  setup and 60 hold arcs of the sampled inputs agree within 0.1 ps at both corners (``make
  views-check``, release run, as in the release runs of 1.0 and 1.1). For clock to output at 10 fF
  this agreement follows from the correction above, which measures the same time on the database. The
  check still shows that the hand-off netlist and SPEF give that time. At other loads the model's
  tables are not checked.
- The model holds only the latest clock to output. In release 1.2 the earliest change at an output
  comes up to 297.0 ps earlier at SS and 206.7 ps earlier at FF, both at ``lane0_txd[13]``, from the
  views check (297.2 and 211.5 ps in release 1.0, 265.4 and 153.3 ps in 1.1). Outputs with several
  paths show it, such as the handshake outputs that the domain's reset gates. Hold at the chip's
  registers behind these outputs must be judged against the constraints' minimum delays or by flat
  timing, not from the Liberty model.
- The model is of the functional mode. Shift timing at the chip uses the netlist and parasitics.

Scan
----

Every flop but the synchronizer and reset synchronizer stages is a scan flop, in eight chains, each
within one clock domain and without lockup latches. The chains are stitched by location after
placement. From release 1.2 they are stitched again once the clock tree is built. Each chain keeps
its flops, ports and clock domain and visits the leaves from the latest mean arrival to the earliest,
with the flops of a leaf in nearest neighbour order. Leaves that arrive within 2 ps of the first of a
group are visited as one group. A chain's flop order thus follows the layout, and the hand-off
netlist holds it. ``make scan-sim`` traces the chains from the routed database and shifts a pattern
through each. In release 1.2 all 8 chains shifted their pattern through in 3,392 shifts (release
run), with the flops of the table, the 130 spare flops included (3,353 shifts in release 1.0, whose
chains held no spare flop).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0, 1, 2
     - ``core_clk``
     - 3,264 each
     - ``scan_in[0:2]``, ``scan_out[0:2]``
   * - 3 to 6
     - ``lane0_clk`` to ``lane3_clk``
     - 367 each
     - ``scan_in[3:6]``, ``scan_out[3:6]``
   * - 7
     - ``cfg_clk``
     - 78
     - ``scan_in[7]``, ``scan_out[7]``

The scan flops have only an inverted output, so each chain inverts at every flop. An odd chain ends
in an inverter, so every ``scan_out`` shows its ``scan_in`` delayed by the chain's length.

Shift mode sets:

- every clock at 100 MHz (10 ns),
- ``scan_en`` and ``scan_mode`` high,
- every reset pin high,
- the functional ports quiet, bounded at 1.0 ns.

In functional operation ``scan_en`` and ``scan_mode`` are held low. ``scan_en`` is also the test
enable of every clock gate, so in shift mode every flop is clocked, and in functional operation each
gate follows its own enable.

Revision register
-----------------

REVISION (register 0x07) reads 0x00000101 on releases 1.1 and 1.2 and 0x00000102 on release 1.2.1
(``make spare-report`` and the bench, on each release's database), with base-layer revision 1 in
bits 15:8 and the metal revision in bits 7:0. REVISION counts
silicon revisions, not block releases. Every release before the chip's tape-out is one silicon
revision and reads 0x00000101, although release 1.2 changes every base layer. The first metal-only
change on the taped-out release, 1.2.1, reads 0x00000102. Software can tell a metal revision of the
block by it, and reads it before it relies on ERRORS.START_IGNORED, which 1.2 silicon reads as zero. Each of bits 15:0 comes from its own tie cell (``u_cfg.g_revision[n].u_revision_bit.u_tie_high``
or ``u_tie_low``), with the cell of the other value placed beside it, so a metal-only change can set
any bit either way.

Spare cells
-----------

The block holds 130 groups of spare cells, placed in each unit's region in proportion to its cells
(Mooneye-HXE specification, Spare cells and metal-only changes). A group holds two NAND2, two NOR2,
two inverters, a BUFx2 and a BUFx4, an AO21, an XOR2, an AO22 that serves as a two-input
multiplexer, a scan flop and a tie cell of each value. Gate inputs are tied low and outputs are
open. The spare flops are clocked by their region's clocks and stitched into their domain's chains,
so from release 1.1 they count among the sinks of the clock trees and the flops of the scan chains,
and the tables under Clocks and Scan above count them.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Spare flops
     - Spare area (um2)
   * - lane0 to lane3 (each lane's fence)
     - 4 each
     - 2 on the lane clock and 2 on ``core_clk`` each
     - 5.77 each
   * - flit_rx0, flit_rx1
     - 9 each
     - 9 each, ``core_clk``
     - 12.99 each
   * - gather
     - 20
     - 20, ``core_clk``
     - 28.87
   * - flit_tx0, flit_tx1
     - 6 each
     - 6 each, ``core_clk``
     - 8.66 each
   * - reconstruct
     - 46
     - 46, ``core_clk``
     - 66.40
   * - corner_order
     - 11
     - 11, ``core_clk``
     - 15.88
   * - cfg
     - 7
     - 3 on ``cfg_clk``, 4 on ``core_clk``
     - 10.10

The 1,820 spare cells take 187.6 um2, 2.20% of the 8,544.3 um2 of the design's own cells in the
release 1.2 block (``make spare-report``, release run), against 1.99% of the 9,414.9 um2 of the 1.1
release block and 2.15% of the 8,734 um2 in the placed database of the first 1.1 flow. Spare
instances are named ``spare_<region>_<group>_<kind>``, and ``make spare-report`` lists them from any
database. On the release 1.2 block the core tree reaches its 9,865 sinks (119 of them spare flops)
in 334.4 ps at SS with 75.4 ps of skew, and the core port registers lie within -23.8 and +11.0 ps of
their mean (``make clock-report``). The 130 spare flops are on the scan chains (40, 38 and 41 on the
core chains, 2 on each lane chain and 3 on the configuration chain), and ``make scan-sim`` shifted
through all 8 chains.

Metal-only changes
------------------

A change of a few gates can be made by metal and vias alone: the base layers, the pins and the
outline stay as released, and the chip's abstract and its M1 to M8 obstructions stay valid. The
procedure is a set of make targets on a change's patch under ``eco/``:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-sources eco-synth``
     - applies the patch to a copy of the RTL and testbench and synthesizes the copy
   * - ``make eco-cones``
     - compares the new netlist with the released one register by register and writes the pin moves
       onto existing cells as an edit list (``eco/cones.py``). A change with an edit list of its own,
       ``eco/NAME.tcl``, uses that one
   * - ``make eco-metal-route``
     - applies the edit list to the routed database and routes only the nets whose pins changed, with
       every other net held as special wiring, in rounds with a check of their window, then compares
       the result with the start net by net
   * - ``make eco-layout eco-reports``
     - GDS, views, clock tree, Gray bus and spare reports of the changed block
   * - ``make eco-signoff``
     - a whole run of the change's own sign-off configuration, with the released database frozen
   * - ``make eco-own-checks eco-power-report eco-paths``
     - the project's own checks and the power report on the changed block, and the timing of the
       change's own paths at SS and FF

Release 1.2.1 is such a change (``eco/revision_1_2_1.patch``, signed off by
``signoff/hxe_revision_1_2_1.toml``, run record Release 1.2.1). The cone comparison stops on its
added register, so its edit list ``eco/revision_1_2_1.tcl`` is written by hand, and the make targets
take it in place of the comparison's. It uses these spares, each in place:

.. list-table::
   :header-rows: 1

   * - Cell
     - Group
     - Place (um)
     - Use
   * - ``spare_cfg_01_ff``
     - cfg 01
     - 71.550, 95.310
     - the START_IGNORED register, on the ungated ``core_clk`` root and on its chain
   * - ``spare_cfg_01_inv_0``, ``_nand2_0``, ``_ao21``
     - cfg 01
     - 67.878 to 70.146, 95.310 to 95.580
     - either link busy, and the register's D
   * - ``spare_cfg_02_inv_0``, ``_inv_1``, ``_ao21``, ``_nor2_0``, ``_nor2_1``
     - cfg 02
     - 87.750 to 89.370, 96.660 to 97.200
     - set, clear and synchronous reset
   * - ``spare_flit_rx0_04_nor2_0``, ``_ao21``
     - flit_rx0 04
     - 95.634 to 97.254, 126.630 to 127.170
     - bit 7 of the ERRORS read

After the change ``make spare-report`` (release run of 1.2.1, with the report of ``106122e``) counts
11 spare gates and 1 spare flop in use, and these left free:

.. list-table::
   :header-rows: 1

   * - Region
     - Spare gates free (of)
     - Spare flops free (of)
   * - lane0 to lane3
     - 44 (44) each
     - 4 (4) each
   * - flit_rx0
     - 97 (99)
     - 9 (9)
   * - flit_rx1
     - 99 (99)
     - 9 (9)
   * - gather
     - 220 (220)
     - 20 (20)
   * - flit_tx0, flit_tx1
     - 66 (66) each
     - 6 (6) each
   * - reconstruct
     - 506 (506)
     - 46 (46)
   * - corner_order
     - 121 (121)
     - 11 (11)
   * - cfg
     - 69 (77)
     - 6 (7), of which 3 on ``cfg_clk`` and 3 on ``core_clk``

The used flop stays on its core-clock scan chain, and every tie cell of a group
still drives only its own group.

The metal-only route of 1.2.1 changed 26 nets. Its first round left 3 corner spacing markers against
held wires in the window that the router's checker reads after the splice, and the second round,
with a keepout round each, none (Mooneye-HXE specification, Metal-only ECO procedure). The
comparison with the start found every other net, every cell (163,970) and the 104,915 fill cells
unchanged.

The earlier trial change, which set REVISION to 0x00000102 by tie cells alone, ran on the 1.1 and
1.2 release blocks and is retired. Release 1.2.1 makes the same two tie moves.

The procedure was first tried on release 1.1. There the cone comparison found the same two registers
and two moves, and on the 1.1 release database the edits changed four nets, routed with no marker,
while the other 64,266 nets, every cell and the fill stayed equal to the start. Its own sign-off
configuration gave SIGNOFF PASS (run record Release 1.1). The metal-only routing had also been proven
on the release 1.0 database with input swaps, where a tie change in its crowded east corner still
ended with two shorts when routed alone. From release 1.2 the metal-only route gives every pin at
least eight access points, so that a pin whose nearest access lies on the track of a held wire's end
can be reached from another (Mooneye-HXE specification, Metal-only ECO procedure).

From release 1.2 the normal flow's ECO stage does not route like the metal-only procedure. It
extracts the routed block and goes on only if the extraction reads a pin over the slew or
capacitance limit (with ``scan_mode`` free) or setup or hold slack below zero (with 8 ps more hold
uncertainty on the SRAM clock pins), or if the detailed router left a marker. Otherwise the routed
database stands as it is. With something to repair, the stage buffers each net that the extraction
reads over a limit, repairs setup and hold with every unchanged cell locked, and routes the whole
repaired block again with the detailed routing stage's twelve threads and 20 iterations. Each net
whose pins stayed in place follows the guide it was first routed from, and each net with changed or
moved pins takes its guide from a global route of the repaired block. The stage fails on any marker
that the router leaves. The power grid is kept as designed. A marker against a supply shape is
routed again like any other, so no via stack is removed.

Global route, the stage before detailed routing, ends with closing rounds. Each round repairs slew
and capacitance at a 15% margin, then setup at a 40 ps margin, then hold, on the parasitics of the
last route, and then legalizes the cells that it changed among locked ones and routes their nets
again. The rounds repeat until one changes no cell, eight at most, and the stage warns if the eighth
still changes a cell. So the ECO stage repairs only what the extraction of the routed block still
reads. In the release run of 1.2 the first closing round added 28 cells and resized 3, and the
second changed none.

The extraction of that routed block read no pin over a limit and no marker, +37.6 ps of setup, and
-1.2 ps of hold with the SRAM clock pins' 8 ps more (at
``u_reconstruct.u_halo0_col2.u_macro/wd_in[43]``), so the ECO stage ran. It added 156 cells, resized
and moved none, and changed or moved the pins of 311 nets. The route of the whole block took 52,937
nets from the guides they were first routed from and the 311 from the repaired block's global route,
and left no marker. The stage's extraction after the ECO read no pin over a limit, +38.4 ps of setup
and -0.9 ps of hold, again with the SRAM clock pins' 8 ps more. That session's hold figure is not
sign-off's (run record Release 1.2, ECO stage of the release run).

The hold stage after the ECO (``flow/hold_swap.sh``) then lists, at FF, the LVT and SLVT logic cells
on the worst hold path of each endpoint under 2 ps, with the SRAM clock pins at 8 ps more, and moves
each that keeps more than 50 ps of setup slack at SS to the RVT cell of the same footprint and pins.
In the release run it found 30 endpoints, among them the SRAM input
``u_reconstruct.u_halo0_col2.u_macro/wd_in[49]`` and gather registers fed from the AXI read data,
moved the 30 LVT or SLVT buffers on their paths to RVT, and left setup at SS at +37.9 ps. No wire
changed, so the ECO stage's extraction stood for its timing.

In release 1.1 the ECO stage routed only the nets round the repair, with every other wire held as in
the metal-only procedure. On the 1.1 release block it added 10 buffers (2 for the nets that the
extraction read over the slew limit, 4 from ``repair_design`` and 4 for hold), routed 94 nets in
five rounds, and removed one VDD via stack between an M2 rail and an M5 strap at (202.452, 62.37) um,
where a signal wire crossed the stack's M3 pad (run record Release 1.1, ECO stage). The stacks of the
other straps fed that rail, and sign-off's drop analysis passed at 2.22% on that block.

Power
-----

On the testbench's sustained workload at TT, the block takes 85.6 mW in release 1.2 (sign-off, release
run), against 94.6 mW in release 1.0 and 94.9 mW in 1.1. The 11 SRAMs take 58.6 mW of it, as in 1.0
and 1.1. That includes the specification's SRAM budgets, which sign-off adds to each macro (4 mW for
each of the 2 macros of 256x128, 2.5 mW for each of the 6 of 256x64 and 1.5 mW for each of the 3 of
128x64, 27.5 mW in all), and the power of the kit's SRAM models. The IR drop figure above was computed
at each release's own power on this workload.

Estimates
---------

The kit's SRAM views are typical only and stand in at SS and FF. So every slack that counts a macro's
access, setup or hold time is an estimate, and so are the block's slack figures (Mooneye-HXE,
Targets and results). The constraints derate the SRAM cells by 10%, twice the cells' 5%, which adds
21.8 ps to the 218 ps access at the latest. The derate does not change the macros' setup and hold
times.

``make macro-report`` times the hand-off views (netlist, each corner's SPEF and the functional
constraints as handed off, derates included) one corner a session (``scripts/macro_paths.tcl``). On
the release 1.2 views its worst setup slack (+33.8 ps at SS) and worst hold slack (+4.2 ps at FF) lie
on the same paths as sign-off's and read 0.6 and 0.4 ps more than sign-off's +33.2 and +3.8 ps. In
release 1.0 the two reports agreed exactly, and in 1.1 the setup slack read 0.2 ps more. No path
joins a port and a macro, so the Liberty model's port arcs and the port budgets do not rest on the
SRAM views. In release 1.2 the macro paths leave this room:

.. list-table::
   :header-rows: 1

   * - Macro path
     - Corner
     - Worst slack
     - A real view may differ by
   * - macro output to its register (read), setup
     - SS
     - +696.8 ps
     - a read access up to 696 ps slower than the derated 240 ps
   * - macro output to its register (read), hold
     - SS
     - +106.8 ps
     - an earliest output change up to 106 ps sooner
   * - register to macro input, setup
     - SS
     - +82.4 ps
     - a setup time up to 82 ps longer than the typical 50 ps
   * - register to macro input, hold
     - FF
     - +10.7 ps
     - a hold time up to 10 ps longer than the typical view's

The same paths read +630.7, +158.1, +219.4 and +8.2 ps in release 1.0, and +640.1, +159.6, +116.2
and +7.9 ps in 1.1. Against 1.1 the read paths gain setup and lose hold, and the paths into the
macros lose setup, as the specification expects of SRAM clocks that arrive ahead of the registers
that launch into them (Mooneye-HXE specification, SRAM clocks).

The macro input hold at FF rests on the typical hold time of the SRAM view. It is the first figure
to recheck when real SRAM views arrive. In release 1.0 it was +8.2 ps at
``u_corner_order.u_corner_col1.u_macro/wd_in[24]``, and the block's worst hold at FF (+7.6 ps) was
at the scan input of a register (``u_gather.r0_data[92]/SI``), away from any macro. In release 1.1
the block's worst hold at FF, +7.9 ps, was at an SRAM input
(``u_reconstruct.u_halo0_col1.u_macro/wd_in[49]``), so in 1.1 the macro input hold was the block's
worst (sign-off and ``make macro-report``). From release 1.2 hold at the SRAM inputs is repaired at
global route with 12 ps more hold uncertainty on the SRAM clock pins, and the ECO stage judges and
repairs it with 8 ps more, and the hold stage after it keeps 2 ps over those 8 ps, so that each
SRAM input is to keep at least 8 ps of hold slack at FF. In release 1.2 the macro input hold at FF
is +10.7 ps, at ``u_reconstruct.u_halo0_col2.u_macro/wd_in[49]`` from ``u_flit_rx0.second_row[81]``,
which read +7.1 ps before the hold stage moved one buffer on its path to RVT. The block's worst hold
at FF is at an input port (Margins at scan inputs and ports), not at a macro.

Margins at scan inputs and ports
--------------------------------

``make margin-report`` times the hand-off views one corner and mode a session
(``scripts/path_margins.tcl``) and gives the worst setup and hold at the scan inputs, the input ports
and the output ports. It is not part of ``make signoff``, and was run on the release 1.2 build:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS, func / shift
     - Hold at FF, func / shift
   * - to scan inputs
     - +398.7 / +399.4 ps
     - +5.9 / +8.1 ps
   * - from input ports
     - +44.0 / +298.5 ps
     - +4.2 / +6.4 ps
   * - to output ports
     - +33.8 / +563.6 ps
     - +51.7 / +65.2 ps

In release 1.2 the worst FF hold of the block is at the input ports, +4.2 ps in the functional mode
from ``axi_rdata[342]`` to ``u_gather.r0_data[342]``, the path on which sign-off reads +3.8 ps. That
path holds the input buffer and one hold buffer, both RVT, so the hold stage could do no more there. In
release 1.0 the input ports kept +10.9 ps (``axi_rdata[152]`` to ``u_gather.r0_data[152]``), and the
worst FF hold, +7.6 ps, was a shift path from ``u_reconstruct.out_data[105]`` to the scan input of
``u_gather.r0_data[92]``. Up to release 1.1 the core chains were cut from one serpentine ordered by
position alone, so a chain stepped between units where their flops sat side by side, and a shift path
had no logic between the two leaves' clock pins. From release 1.2 a shift step stays on one leaf or
goes to a leaf that arrives earlier or at most 2 ps later (Scan), so the clock skew between leaves
takes little from shift hold. The worst scan input hold at FF is +5.9 ps in the functional mode, at
the scan input of ``u_reconstruct.u_halo1_col1.read_data[62]``, and +8.1 ps in the shift mode. Flat
timing with the chip has not been run, and hold inside a block can read a few ps worse there, so the
input port and scan input hold margins are the ones to watch.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - SRAM views
     - typical only, so every macro path above and the block's slack figures are estimates
     - ``make macro-report``, release run
   * - SRAM input hold
     - +10.7 ps at FF in release 1.2, against the 8 ps that the flow aims to keep at the SRAM inputs
       for the typical view's hold time (Estimates)
     - ``make macro-report``, release run
   * - flat timing with the chip
     - not run. The block's worst FF hold is +3.8 ps in release 1.2, from the input port
       ``axi_rdata[342]`` (+7.6 ps in release 1.0 and +7.9 ps in 1.1), which leaves little room if
       hold inside the block reads worse in flat timing.
     -
   * - mutants
     - in release 1.2 one survives the whole bench (link 1's odd deskew queue while searching, as in
       1.0 and 1.1). 30 of 30 general and 19 of 20 control mutants are caught with both benches, 28
       and 16 by the design's own bench alone. The lane storage clock gate on the falling edge,
       which survived in 1.0 and 1.1, was not drawn in 1.2. The README lists what was tried.
     - sign-off, release run
   * - false lock runs
     - a second bench (``false_lock``, ``false_far``) that counts for coverage and mutants but not
       at a release, since the design description holds its limit of twelve runs
     - sign-off, release run
   * - four-state simulation of the netlist
     - 0 unknown samples on the 1.2 hand-off netlist and on the 1.2.1 one, with ``scan_out`` left
       out, since each scan output is the last flop of a chain, which the functional reset need not
       clear. Before release 1.0 it showed unknown ``staple_data`` bits from cell models that give X
       for an AO21 fed a signal and its complement.
     - ``make xsim-netlist``, 1.2 build and 1.2.1 release run
   * - flow timing of the ports
     - the flow's own timing counts port budgets from a register chosen before the parasitics are
       read, so it reads input hold at FF 3.4 ps worse and output setup at SS up to 4.7 ps better
       than sign-off, which is the measure of record.
     - run record Release 1.2.1
   * - current density in the grid
     - not judged, since the kit states no limits
     -

Hand-off views
--------------

``make gds views`` builds every view from the routed database ``build/hxe/6_final.odb`` into
``build/hxe/views``. For release 1.2.1 ``make eco-layout``, in a checkout of ``aa3ea52``, builds the
same views from the revision's database into ``build/eco/revision_1_2_1/views``. Its GDS has SHA-256 ``2443f2cd...175a1d`` and the
1.2 GDS ``b084cd66...17c54`` (run record Release 1.2.1). ``make views-check`` checks them, and
``make views-check-bad`` shows that the check fails on an abstract without a pin, with a lane pin on
the east edge and with a wire in a corridor, and on Liberty views of the wrong corner or with an arc
10 ps late. The sizes are those of the release 1.2 build, in MB of 1,000,000 bytes.

.. list-table::
   :header-rows: 1

   * - View
     - Size
     - Built from
     - Check that covers it
   * - ``hxe.gds``
     - 85.4 MB
     - the routed database through its DEF, with the kit's cell layouts and the SRAMs as empty cells
     - DRC and LVS in sign-off (on ``build/hxe/6_final.gds``), and the views check (top cell, outline,
       11 SRAMs)
   * - ``hxe.lef``
     - 2.3 MB
     - the routed database, with M1 to M7 obstructed over the whole block but the M7 corridors and
       the pin access, and M8 over the whole block (since release 1.1)
     - views check (pins against the netlist, sides and layers, corridors, M9 supply pins), and the
       abstract check (size and pins against the 1.0 pin table, obstructions)
   * - ``hxe.v``
     - 7.1 MB
     - the routed database, without fill, decap and tap cells
     - views check (ports, and the port timing that reads it)
   * - ``hxe_slow.spef``, ``hxe_fast.spef``
     - 91.4 MB each
     - the routed database, extracted with the kit's rules. They hold a single process model, so both
       corners are the same extraction.
     - views check (ports, and the port timing it is read for)
   * - ``hxe_slow.lib``, ``hxe_fast.lib``
     - 1.0 MB each
     - the routed database with that corner's SPEF and the functional constraints, one session a
       corner, the output tables set to the port times of a session of their own
     - views check (pins, clocks, the fast view faster than the slow one, arcs within 5 ps of the
       block's timing)
   * - ``hxe_func.sdc``, ``hxe_shift.sdc``
     - 0.74 MB, 0.57 MB
     - each mode's constraints, with the reference registers found on the routed database at both
       corners
     - views check (clocks), and the port timing that reads ``hxe_func.sdc``
