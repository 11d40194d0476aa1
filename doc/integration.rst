Mooneye-HXE integration notes
=============================

These notes are for the team that places ``hxe`` in the node ASIC. The block is flat, in ASAP7, and
is handed off as a hard macro with its abstract, a Liberty model at SS and FF, the netlist, the
parasitics of each corner and the constraints of both modes. What the ports do is given in the
interface specification (Mooneye-HXE interface specification), and the clocking and floorplan in the
specification (Mooneye-HXE specification, Clocks and resets, Floorplan, Clocking).

The block is signed off. ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS at commit
``4180f5f`` (the closure run, with six multipliers and a die of 212.436 x 151.740 um). Its figures
stand in the README and in the closure record of the runs. The figures below name the run that made
each. Most still come from the first whole pass with the ECO at commit ``0c3bd08`` (die 215.838 x
154.170 um) and are not yet taken again from the closure database, so pin positions, corridor
positions and tree figures differ from the hand-off views of the release by the change of outline.

Abstract
--------

The die is 215.838 x 154.170 um (33,275.7 um2), with the core 2.16 um inside it on every side. The
abstract ``hxe.lef`` has the die as its size, the signal pins on the die edge, the supply pins on M9,
and obstructions that follow the block's own shapes, with the M7 corridors left free.

Signal pins
~~~~~~~~~~~

The pin positions are those of the abstract. Positions run south to north on the west and east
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
     - 114.588 to 116.172
   * - lane 1
     - 34
     - west
     - M4
     - 77.100 to 78.684
   * - lane 2
     - 34
     - west
     - M4
     - 75.468 to 77.052
   * - lane 3
     - 34
     - west
     - M4
     - 38.028 to 39.612
   * - corner stream (``corner_*``)
     - 194
     - east
     - M4, M6
     - 42.444 to 51.372
   * - memory read (``axi_*``)
     - 580
     - east
     - M4, M6
     - 51.420 to 89.744
   * - staple stream (``staple_*``)
     - 291
     - east
     - M4, M6
     - 102.780 to 112.332
   * - register port (``cfg_*``)
     - 77
     - north
     - M5
     - 106.092 to 109.740
   * - core clock and reset (``core_*``)
     - 2
     - south
     - M5
     - 107.916 to 108.204
   * - scan (``scan_*``)
     - 18
     - south
     - M5
     - 71.964 to 108.156

Each lane's pins lie beside its fence, lanes 0 and 1 in the north half and lanes 2 and 3 in the south
half. ``core_clk`` sits on the M5 track nearest the middle of the south edge, straight below the root
of the core tree.

M7 corridors
~~~~~~~~~~~~

The block routes signals on M1 to M7 and keeps vertical M7 corridors free for node buses that cross
it. The M7 tracks run at x = 0.016 + 0.064 k um. Of every 96 tracks, the middle 32 form a corridor.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - corridors
     - 35
   * - width
     - 2.048 um (32 tracks)
   * - pitch
     - 6.144 um (96 tracks)
   * - first corridor
     - x = 2.032 to 4.080 um
   * - last corridor
     - x = 210.928 to 212.976 um
   * - corridor tracks
     - 1,120 of 3,372 (33.2%)
   * - M7 tracks free over the whole height in the abstract
     - 2,532 of 3,372 (75.1%)

The corridors carry no M7 shape of the block, and the abstract shows them free. The corridors alone hold
4 tracks fewer than a third of the M7 tracks. The other free tracks lie between the block's own M7
wires and power straps and can take node buses too. The two track counts come from the views check.
The routed database has no signal wire in any corridor (``make cell-report``, ``0c3bd08``).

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
     - 9 VSS straps from x = 9.36 um, 9 VDD straps from x = 12.56 um, y = 2.151 to 152.019 um
     - 1.6 um
     - 24.576 um
     - pins ``VSS`` and ``VDD``

The static IR drop inside the block is 2.22% (15.6 mV) of the supply, against the specification's
limit of 3% a rail. It was computed at the block's power on the sustained workload at TT, with the
grid fed at its M9 pins (sign-off with the ECO, ``0c3bd08``). So the chip's grid may drop at most
0.78% of the supply between its bumps and the block's M9 pins, since the two drops add.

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

Each tree is built inside the block from its pin. The table gives the range of late arrivals at the
registers, with 5% OCV and the constraints' port driver (``make clock-report``, ``0c3bd08``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - ``core_clk``
     - 9,926
     - 287.5 to 332.0
     - 44.5
     - 180.8 to 215.0
     - 34.3
   * - ``lane0_clk``
     - 376
     - 195.0 to 214.7
     - 19.7
     - 115.8 to 124.5
     - 8.7
   * - ``lane1_clk``
     - 376
     - 190.2 to 205.2
     - 15.1
     - 113.3 to 119.7
     - 6.4
   * - ``lane2_clk``
     - 376
     - 194.3 to 209.4
     - 15.1
     - 115.3 to 123.2
     - 7.9
   * - ``lane3_clk``
     - 376
     - 193.1 to 213.4
     - 20.3
     - 115.0 to 124.8
     - 9.8
   * - ``cfg_clk``
     - 79
     - 110.2 to 114.4
     - 4.1
     - 60.8 to 64.5
     - 3.7

The 1,266 core port registers lie within -21.0 and +14.9 ps of their mean arrival of 314.7 ps at SS,
and within -16.2 and +14.8 ps of 200.2 ps at FF (same run). The Liberty model gives the insertion
from the pin without a driver and without OCV, as ``min_clock_tree_path`` and ``max_clock_tree_path``
(265.3 ps rise at the latest for ``core_clk`` at SS). The chip's own tree reaches the pin, so the
chip adds its own delay to those figures.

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
     - 8 ns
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
chosen again each time the constraints view is written. For the views of ``0c3bd08`` these are:

- ``u_reconstruct.high_sum_operand[36]/CLK`` for the core clock, whose registers' mean latency is
  289 ps at SS (sign-off with the ECO),
- ``u_cfg.u_cfg_reset_sync.stage1/CLK`` for the configuration clock.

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
functional constraints, one corner in a session of its own, without port drivers, and with the
derates set aside. It holds a setup and hold arc at every input, the latest clock to output at every
output, and the clock tree paths. The chip applies its own OCV to these arcs as to any cell.

- ``write_timing_model`` starts each output table at the port net's own capacitance instead of at no
  external load. On the model as it was written, the views check found clock to output up to 17.0 ps
  fast at 10 fF at SS and 9.0 ps at FF (``axi_araddr[7]``). The flow now moves each output table along
  its load axis by that capacitance.
- The views check holds each corner's model to the block's own timing in a separate sta session on
  the hand-off netlist, parasitics and functional constraints. All 1,250 clock-to-output arcs and the
  setup and hold arcs of 30 sampled inputs agree within 5 ps. The worst differences are -3.1 ps at
  SS and -2.6 ps at FF on clock to output, where the model reads fast, and below 0.1 ps on setup and
  hold.
- The model holds only the latest clock to output. The earliest change at an output comes up to
  269.0 ps earlier at SS (``lane1_txd[13]``) and 153.9 ps earlier at FF (``staple_data[282]``),
  from the views check. Outputs with several paths show it, such as the handshake outputs that the
  domain's reset gates. Hold at the chip's registers behind these outputs must be judged against the
  constraints' minimum delays or by flat timing, not from the Liberty model.
- The model is of the functional mode. Shift timing at the chip uses the netlist and parasitics.

Scan
----

Every flop but the synchronizer and reset synchronizer stages is a scan flop, in eight chains, each
within one clock domain and without lockup latches. The chains were stitched by location and traced
from the routed database (``make scan-sim``, ``0c3bd08``), where all 8 chains shifted their pattern
through in 3,413 shifts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0, 1, 2
     - ``core_clk``
     - 3,285, 3,285, 3,283
     - ``scan_in[0:2]``, ``scan_out[0:2]``
   * - 3 to 6
     - ``lane0_clk`` to ``lane3_clk``
     - 364 each
     - ``scan_in[3:6]``, ``scan_out[3:6]``
   * - 7
     - ``cfg_clk``
     - 75
     - ``scan_in[7]``, ``scan_out[7]``

The scan flops have only an inverted output, so each chain inverts at every flop. An odd chain ends
in an inverter, so every ``scan_out`` shows its ``scan_in`` delayed by the chain's length.

Shift mode sets:

- every clock at 100 MHz (10 ns),
- ``scan_en`` and ``scan_mode`` high,
- every reset pin high,
- the functional ports quiet, bounded at 1.0 ns.

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Power
-----

On the testbench's sustained workload at TT, the block takes 96.0 mW (sign-off with the ECO,
``0c3bd08``). The 11 SRAMs take 58.6 mW of it. That includes the specification's SRAM budgets, which
sign-off adds to each macro (4 mW for each of the 2 macros of 256x128, 2.5 mW for each of the 6 of
256x64 and 1.5 mW for each of the 3 of 128x64, 27.5 mW in all), and the power of the kit's SRAM
models. The IR drop figure above was computed at this power.

Estimates
---------

The kit's SRAM views are typical only and stand in at SS and FF. So every slack that counts a macro's
access, setup or hold time is an estimate, and so are the block's slack figures (Mooneye-HXE,
Targets and results). The constraints derate the SRAM cells by 10%, twice the cells' 5%, which adds
21.8 ps to the 218 ps access at the latest. The derate does not change the macros' setup and hold
times.

We timed the hand-off views of ``0c3bd08`` in an sta session with the constraints as handed off.
Its worst core setup slack (+26.1 ps at SS) and worst hold slack (+6.6 ps at FF) equal sign-off's. No
path joins a port and a macro, so the Liberty model's port arcs and the port budgets do not rest on
the SRAM views. The macro paths leave this room:

.. list-table::
   :header-rows: 1

   * - Macro path
     - Corner
     - Worst slack
     - A real view may differ by
   * - macro output to its register (read)
     - SS
     - +643.7 ps
     - a read access up to 643 ps slower than the derated 240 ps
   * - register to macro input, setup
     - SS
     - +169.7 ps
     - a setup time up to 169 ps longer than the typical 50 ps
   * - register to macro input, hold
     - FF
     - +6.6 ps
     - a hold time up to 6 ps longer than the typical view's

The block's worst hold slack at FF (+6.6 ps in sign-off) is at a macro data input, so it rests on the
typical hold time of the SRAM view. It is the first figure to recheck when real SRAM views arrive.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - slew
     - one pin 7.4 ps over the 320 ps limit at SS (``_068998_/A``, 0.327 ns), listed as pending
     - sign-off with the ECO, ``0c3bd08``
   * - whole sign-off
     - SIGNOFF OPEN, 27 checks pass, electrical open
     - sign-off with the ECO, ``0c3bd08``
   * - release run
     - not run
     -
   * - receive latency and floorplan check on the ECO database
     - not run on it. Both passed on the second whole sign-off's database (``44dba42``), whose RTL and
       placement are the same.
     - ``make latency``, ``make floorcheck``, ``44dba42``
   * - mutants
     - two survive the bench
     - sign-off with the ECO, ``0c3bd08``
   * - four-state simulation of the netlist
     - a diagnostic, not a check. 8 samples of ``staple_data`` read unknown, cause not traced.
     - ``make xsim-netlist``, ``13e6497``
   * - flat timing with the chip
     - not run
     -
   * - current density in the grid
     - not judged, since the kit states no limits
     -

Hand-off views
--------------

``make gds views`` builds every view from the routed database ``build/hxe/6_final.odb`` into
``build/hxe/views``. ``make views-check`` checks them, and ``make views-check-bad`` shows that the
check fails on an abstract without a pin, with a lane pin on the east edge and with a wire in a
corridor, and on Liberty views of the wrong corner or with an arc 10 ps late.

.. list-table::
   :header-rows: 1

   * - View
     - Built from
     - Check that covers it
   * - ``hxe.gds``
     - the routed database through its DEF, with the kit's cell layouts and the SRAMs as empty cells
     - DRC and LVS in sign-off (on ``build/hxe/6_final.gds``), and the views check (top cell, outline,
       11 SRAMs)
   * - ``hxe.lef``
     - the routed database, with the M7 corridors taken out of its obstructions
     - views check (pins against the netlist, sides and layers, corridors, M9 supply pins)
   * - ``hxe.v``
     - the routed database, without fill, decap and tap cells
     - views check (ports, and the port timing that reads it)
   * - ``hxe_slow.spef``, ``hxe_fast.spef``
     - the routed database, extracted with the kit's rules. They hold a single process model, so both
       corners are the same extraction.
     - views check (ports, and the port timing it is read for)
   * - ``hxe_slow.lib``, ``hxe_fast.lib``
     - the routed database with that corner's SPEF and the functional constraints, one session a corner
     - views check (pins, clocks, the fast view faster than the slow one, arcs within 5 ps of the
       block's timing)
   * - ``hxe_func.sdc``, ``hxe_shift.sdc``
     - each mode's constraints, with the reference registers found on the routed database at both
       corners
     - views check (clocks), and the port timing that reads ``hxe_func.sdc``
