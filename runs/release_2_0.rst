Release 2.0
===========

Release 2.0 is the second set of base layers. It mends seven faults that were seen at the ports of
the 1.2.1 sources (the 1.2 RTL with ``eco/revision_1_2_1.patch``), driven with a neighbour that
follows the link protocol, carries START_IGNORED of 1.2.1 in its base layers, and reads REVISION
0x00000201. The RTL is ``0baa83c``, the bench ``ed153ee``, ``dd79143`` and ``79c255c``, the protocol models
``5a4f2b6``, and the flow's last changes ``f4a174b`` (setup stage) and ``f7e3463`` (clock tree).

Release 2.0 is signed off. Its release run, ``make signoff SIGNOFF_ARGS=--record`` in a clean clone
of ``f7e3463`` from an empty build folder, gave SIGNOFF PASS (28 checks passed), and
``signoff run signoff/hxe.toml --release`` on the same build gave SIGNOFF PASS as a release (29 checks passed, record compared). Every own check that ``make
signoff`` runs passed on the same build, each with its bad input. The starting utilization of 50.2% against 52% stands in ``signoff/pending`` as a miss.

Two layout runs came first. The second gave SIGNOFF PASS, but the project's clock report failed on
its core tree (skew 182.0 ps at SS against 80 ps, insertion 351.6 ps against 350 ps). The tree step
was mended in ``f7e3463`` (Clock tree repair) and the release run made the layout again from an
empty build folder.

Faults and repairs
------------------

Each fault has a bench run that fails on the 1.2.1 sources and passes on 2.0. The old figures come
from the same runs built against the 1.2.1 RTL.

.. list-table::
   :header-rows: 1

   * - Fault (review)
     - Cause
     - Repair
     - Run, 1.2.1 sources
     - Run, 2.0
   * - ``TX_COUNT`` written after an exchange reads and sends links without START (Q7)
     - ``hxe_gather`` compared the live count with the reads issued, and ``started`` stayed set
     - the count is taken at START
     - ``register_writes``: 115 and 123 reads, STATUS stuck at 0x19cff
     - no read before START, then exactly the count written
   * - a far end reset between exchanges gets our finished exchange as its new links, and we
       acknowledge its new links without delivering them (T1)
     - the transmit side restarted its exchange at Up and the receiver kept ``stored_count``
     - going Down ends the exchange on the link, nothing restarts at Up, ``ERRORS.LINK_DOWN``
     - ``exchange_restart``: 30 old links resent, 30 new links acknowledged, none delivered
     - passes, also with the START racing the INIT and a START kept while Down
   * - one corrupted idle flit gives a NAK storm (T2)
     - every data flit but the expected one was a gap
     - at most 64 links in flight, a copy 1 to 64 behind is dropped silently
     - ``nak_storm``: 86 NAKs, 15.06 cycles a link
     - 1 NAK, 8.0084 cycles a link
   * - a register write acknowledged after a short core reset is lost (T3)
     - an acknowledge already in the synchronizer reached ``cfg_ack`` after the core left reset
     - ``core_rst_n`` at least 20 ns
     - ``register_writes`` at 8 ns: 4 of 41 writes lost
     - at 20 ns: none lost
   * - a searching lane takes moving skip patterns ahead of its skip word (T4)
     - one candidate at a time, every other match ignored
     - four candidates confirmed at once
     - ``word_search``: checked flits again after 9,849 cycles
     - 3,699 cycles, against 4,100
   * - REPLAY_TIMEOUT lowered below the timer waits for the wrap (T5)
     - ``==`` compare
     - ``>=`` compare
     - ``register_writes``: no replay
     - a replay 25 cycles after the write
   * - 12 multipliers drain at 2.74 cycles a link (T6)
     - a 4-entry queue against an 11-cycle credit loop
     - the depth follows the loop, 6 at 12 multipliers, 4 at the built 6
     - ``make reconstruct-rate``: 2.752 at 12 (RATE FAIL)
     - 2.000 at 12, every count 6 to 12 at its rate

The lost register write needed no RTL change. The configuration side cannot tell an acknowledge from
before a core reset from a later one, and the requirements ask the minimum length of each reset to
cover every handshake that it must clear. The specification now derives it (Minimum reset lengths),
and the bench's core resets use 20 ns.

Link protocol and review
------------------------

Two repairs change the link protocol, so the models were run again first (protocol model notes).
They now run two exchanges an end with one core reset of either end at any time, and check that a
receiver stores only links of the exchange it started after its last Down, that every link is
delivered once across exchanges, and that NAKs never outnumber the lost or corrupted flits. ``make
model`` passed its 9 runs (the largest 8,457,987 states in 93 s at 4 threads), and the failing
variants show the old rules: ``link_duplicates`` (a replayed copy draws a second NAK), ``link_restart``
(an acknowledged link not stored) and ``link_cut`` (a done flag derived from the window reads 1 after
a cut).

A reader who had only the requirements and the changed specification worked cases through the new
rules and found eleven faults (review T7 to T13). Two changed the design: the limit of 64 applies to
links sent, not to reads, because 300 ns of read latency would otherwise cost 8.84 cycles a link, and
``ERRORS.LINK_DOWN`` lets software see an exchange that the far end's INIT ended after a START. The
others changed the text.

Bench and mutants
-----------------

The bench was written from the specification by an author who did not write the RTL. Besides the
new runs, the far end follows the new rules, every ERRORS read is judged for LINK_DOWN, and the
existing runs moved to the 20 ns core reset and the 64-link window. A framing slip phase in the
``errors`` and ``model_link`` runs puts every lane at all 16 bit offsets and requires the lock to drop
at the first frame position 0 without the skip word. It was added because the mutant draw on the 2.0
sources left lane 3's position-0 check stuck true at offset 6 (mutant 22), which it now catches.

.. list-table::
   :header-rows: 1

   * - Check (``.ci/run`` of ``dd79143`` and of ``79c255c``)
     - Result
   * - bench, 12 runs of design.json and 8 of the second bench
     - 20 of 20 BENCH PASS, ``link_cycles`` 8.0077
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 29 of 30 and 19 of 20 at ``dd79143`` (22 and 93 survived), 30 of 30 and 19 of 20 (93 survived) at ``79c255c``
   * - landing test
     - 6 passed, 0 failed at ``dd79143``; 6 passed, 0 failed at ``79c255c``

Sign-off's structure check on the placed 1.2 sources with the new unread-input allowance, which names
``axi_rdata[384]`` to ``[511]`` one by one, passed 7 of 7 items with 132 listed unread inputs.

First layout runs
-----------------

The first layout runs were made in two clean clones. The first, of ``30188c8``, ran ``make signoff``
from an empty build folder from 11:34 UTC. Its stages read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis, floorplan
     - 49,120 cells, 7,300.6 um2 of cells and 8,105.9 um2 of macros, 50.2% of the core
     -
   * - clock trees
     - setup +39.0 ps, hold -18.3 ps before repair (SS and FF, estimated wires)
     -
   * - global route with its hold repair and closing rounds
     - setup +40.3 ps, hold +7.5 ps
     - 26 min
   * - detailed route
     - 0 violations
     - 35 min
   * - ECO stage
     - extraction: setup +37.2 ps, hold -1.1 ps; 163 cells added, the whole block routed again with 0
       markers; then setup +24.0 ps, hold -0.2 ps
     - 50 min
   * - hold stage
     - 1 buffer to RVT, hold +3.0 ps at FF (SRAM clock pins at 8 ps more), setup at SS +6.1 ps
     - 4 min

The hold stage's setup figure is the worst endpoint, ``staple_data[260]``, which the ECO stage's route
had left behind ``u_reconstruct.read_slot`` (two buffers to 71 loads), an RVT ``NOR2x1`` of 157.8 ps
and an RVT ``AO21x1``::

    u_reconstruct.read_slot/QN (SDFHx1_ASAP7_75t_L)    76.6  374.1
    place3691/Y (BUFx10_ASAP7_75t_L)                   49.4  465.6
    _45902_/Y (NOR2x1_ASAP7_75t_R)                    157.8  623.4
    _45903_/Y (AO21x1_ASAP7_75t_R)                     57.9  681.3
    staple_data[260] (out)                                    764.1   slack 6.1

Sign-off reads output setup up to 4.7 ps worse than the flow (review Q8), so the release goal of +25
ps would have failed. The run was stopped while it wrote the views, and a setup stage that mirrors
the hold stage was added (``f4a174b``, ``make setup-swap``): the RVT logic cells on the worst path of
each endpoint under 30 ps at SS take the LVT master of the same footprint where hold at FF through
them keeps 10 ps. The second clean clone, of ``f4a174b``, took the first build's databases up to the
hold stage, touched with one time stamp, and ran ``make signoff SIGNOFF_ARGS=--record`` from 14:16
UTC. Its setup stage moved 34 cells (17 NOR2 and AO21 pairs on ``staple_data`` outputs) in one round,
setup at SS from +6.1 to +33.7 ps in the flow's timing, hold at FF +4.2 ps before and after.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (``f4a174b``)
     - Result
   * - verdict
     - SIGNOFF PASS, 28 checks passed, record written (not applicable: frozen, antenna, rebuilt, levels,
       faults)
   * - setup at SS, func
     - +37.4 ps at ``staple_data[242]``, +72.2 ps between registers
   * - hold at SS and FF
     - +19.3 ps and +0.9 ps, both at ``axi_rdata[240]`` to ``u_gather.r0_data[240]``
   * - slew, capacitance
     - 0 pins over, worst slew 319.0 ps at FF and 302.1 ps at SS against 320 ps
   * - power on the workload at TT
     - 86.52 mW
   * - cell area, cells after synthesis
     - 8,929.8 um2, 49,109
   * - static IR drop
     - 2.20% on VDD (15.4 mV), 2.09% on VSS
   * - routing, DRC, LVS
     - 0 violations, deck of 258 rules passed, 0 shorts and 0 opens
   * - bench, coverage, mutants
     - 20 of 20 runs, 100% of lines and branches, 30 of 30 and 19 of 20

The clock report of the project fails on the core tree::

    clock         sinks spares  insertion_max  insertion_min    skew  result
    core_clk       9844    119          351.6          169.6   182.0  FAIL insertion delay over 350.0 ps
    core_clk       9844    119          222.9          100.4   122.4  FAIL skew over 80.0 ps      (FF)

The tree step gave each SRAM clock pin a buffer on the net two levels above its nearest leaf. On
this tree that net was the root ``clknet_0_core_clk`` for ``u_corner_order.u_corner_col1`` and
``u_reconstruct.u_halo1_col1``, so their clocks arrive at 187.4 and 180.8 ps at SS against about 300
ps for the other nine, and the SRAM clock step only moved a buffer to earlier nets (``sram_clocks.txt``
of the build: "met" for both). Sign-off's own clock checks passed (22 items), and its timing passed
with these clocks. The fix belongs to the tree step and needs a run from the clock trees on. The own
checks of this run had not all ended when the tree was traced, and they were not run further.

Clock tree repair
-----------------

The latest core sinks of the second run were the flops of the four reconstruction gates of 192
flops each (``u_reconstruct.g_entry[n].u_received_gate``), at up to 351.6 ps at SS. Each gate sits on
a leaf of the gate tree at about 223 ps, and its own tree of four levels takes about 100 ps more. The
tree stage had put their branches 36 ps after the median of the ungated registers, and the gated
branch step delays only early branches. The two SRAM clock buffers on the root net had also loaded
that net: with them moved, the same branches read 337 ps instead of 350 ps at the tree stage.

``f7e3463`` mends the tree step in three places.

- The nearest leaf for an SRAM clock buffer is taken among the nets that clock a register. A source
  on the root or port net stops the stage (FLW 35).
- The SRAM clock step judges both bounds, and an SRAM clock more than 70 ps ahead of the latest
  register stops the stage (FLW 36). It reported the two SRAMs on the root net as met.
- A gated branch more than 20 ps after the median moves its gate's clock pin to the net above its
  tree buffer, one stage earlier, before the delay buffer rounds.

A tree stage on the second run's placement with these scripts read the latest register clock pin at
341.3 ps against 357.9 ps, every SRAM clock pin between 272.1 and 283.5 ps (floor 271.3 ps), three
gates raised and the worst setup slack +24.5 ps (placement estimates, SS).

Release run
-----------

The release run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``f7e3463`` with an
empty build folder, from 16:37 UTC. Synthesis gave the same netlist as the first run (49,120 cells),
and the floorplan the same 50.2%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis to detailed placement
     - 49,120 cells, 50.2% of the core
     - 15 min
   * - clock trees
     - three gates raised, 15 delay buffers on 14 gates, gated means -9.9 to +20.1 ps from the median
       of 314.3 ps; the 11 SRAM clock pins 20.8 to 43.1 ps ahead of their earliest launching register;
       setup +24.5 ps, hold -17.6 ps before repair (SS and FF, estimated wires)
     - 7 min
   * - global route with its hold repair and closing rounds
     - setup +40.4 ps, hold +7.5 ps; core insertion 340.6 ps and skew 69.0 ps at SS (``make
       clock-report`` on this database, placement estimates)
     - 26 min
   * - detailed route
     - 0 violations
     - 31 min
   * - ECO stage
     - extraction: setup +44.3 ps, hold +2.2 ps, 0 slew and capacitance misses, 0 markers; nothing to
       repair, the routed database stands
     - 7 min
   * - hold and setup stages
     - 0 endpoints under 2 ps of hold at FF, 0 under 30 ps of setup at SS: no cell moved
     - 2 min
   * - GDS and views
     -
     - 10 min

.. list-table::
   :header-rows: 1

   * - Sign-off figure (``f7e3463``)
     - Result
   * - verdict
     - SIGNOFF PASS, 28 checks passed, record written (not applicable: frozen, antenna, rebuilt, levels,
       faults)
   * - setup at SS, func
     - +34.2 ps at ``staple_data[76]`` (from ``u_reconstruct.read_slot``), +63.5 ps at the other
       endpoints (from ``corner_ready``)
   * - hold at SS and FF
     - +21.6 ps (``u_flit_rx0.u_deskew.odd_data[1][3]`` to a scan input) and +1.2 ps
       (``axi_rdata[75]`` to ``u_gather.r0_data[75]``)
   * - slew, capacitance
     - 0 pins over, worst slew 306.5 ps at SS and 299.9 ps at FF against 320 ps
   * - power on the workload at TT
     - 86.55 mW
   * - cell area, cells after synthesis
     - 8,902.4 um2, 49,109
   * - static IR drop
     - 2.20% on VDD (15.4 mV), 2.10% on VSS
   * - routing, DRC, LVS
     - 0 violations, deck of 258 rules passed, 0 shorts and 0 opens
   * - bench, coverage, mutants
     - 20 of 20 runs, 100% of lines and branches, 30 of 30 and 19 of 20 (93 survives)

The clock report (``clock_tree_2_0_release_run.txt``)::

    clock         sinks spares  insertion_max  insertion_min    skew  result
    core_clk       9844    119          328.2          254.0    74.2  PASS      (SS)
    core_clk       9844    119          207.6          157.7    49.9  PASS      (FF)
    core port registers: -22.7 / +8.0 ps of the mean at SS, -13.1 / +6.0 ps at FF

The lane trees read 204.5 to 206.8 ps with 9.2 to 23.2 ps of skew and the configuration tree 130.1 ps
with 9.7 ps at SS. Against the second run, the core skew fell from 182.0 to 74.2 ps and the insertion
from 351.6 to 328.2 ps, and the extraction left nothing for the ECO stage.

Own checks
----------

``make signoff`` ran the project's own checks beside sign-off, and every one passed with its bad
input (``make`` ended with status 0 at 19:40 UTC).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the release run's build
   * - ``scan-sim``
     - 8 chains (3 of 3,257 flops, 4 of 434, 1 of 78), 3,385 shifts, no mismatch; the broken chains caught
   * - ``xsim``
     - 0 unknown control outputs after reset in the RTL; the floating request caught
   * - ``gray-report``
     - 121.3 to 142.3 ps at SS and 63.0 to 72.7 ps at FF, spread 33.1 ps at most with clock arrivals
   * - ``clock-report``
     - as above, 7 of 7 items at SS and at FF
   * - ``cell-report``
     - SLVT 3.1% (1,671 of 54,472 cells), 2,177 of 3,319 M7 tracks free, 0 of 1,122 corridor tracks used
   * - ``latency``
     - 13 to 15 core cycles at a fill of 8 in 10 runs, limit 18; the fill-13 case caught
   * - ``views-check``
     - 1,250 output arcs and 60 setup and hold arcs at SS and FF within 0.1 ps; the 5 ps error caught
   * - ``floorcheck``
     - 46 passed, 0 failed; the bad floorplan failed 7
   * - ``macro-report``
     - SRAM input hold +10.2 ps at FF (``u_reconstruct.u_halo1_col1.u_macro/wd_in[37]``), read hold
       +142.1 ps, block hold +1.6 ps from the views
   * - ``abstract-check``
     - 1,300 pins against the 1.0 pin table, 34 M7 corridors free; the three bad abstracts caught
   * - ``spare-report``
     - 1,820 spares in 130 groups, the 16 REVISION tie cells passed; its bad cases caught
   * - ``hold-report``, ``hold-slack``, ``hold-loss``
     - 1,292 hold buffers (2.4% of the cells, 94.2 um2), 561 of them before SRAM inputs; hold loss at
       FF from global route to detailed route at p99.9: 8.8 ps at input ports, 14.4 ps at SRAM inputs;
       none through the ECO stage, which stood aside
   * - ``bench-cases-bad``, ``reconstruct-rate``
     - the bench without its case files stopped (``schedule.hex`` not found); every multiplier count 6
       to 12 at its rate, 2.000 at 12
   * - ``power-report``
     - 9.70 mW in the clock network, 11.10 mW in registers, 7.07 mW in logic, 0.08 mW in 1,292 hold
       buffers and 58.60 mW in the macros

Outside ``make signoff``, ``make xsim-netlist`` ran the four-state simulation on the hand-off netlist
``views/hxe.v`` of this build in a build folder of its own: 0 unknowns in 8,025 ns, 181 s.

What failed or was not run
--------------------------

- The starting utilization is 50.2% against 52% (``signoff/pending``), since the die is held at the
  1.0 outline.
- Hold at FF is +1.2 ps (sign-off), at ``axi_rdata[75]``, one of the inputs that the specification
  gives a 0 ps minimum input delay. The flow read +2.2 ps, above the hold stage's bound of 2 ps, so
  that stage moved nothing.
- The flow's own timing still reads the constraints before the parasitics (review Q8).
- Mutant 93 (link 1's odd deskew queue never dropping a word while searching) still survives, as on
  1.2.
- The check of the reset minimum rests on simulation at 20 ns and 8 ns and on the derivation. A
  gate-level check with the synchronizers' setup windows was not run.
- The pin skew that a link absorbs (specification, Deskew) was derived and simulated on the lane and
  deskew units alone, outside the repository, and not on the full bench.
- No software runs the rule for an exchange ended by a reset. The bench runs it for one far end at a
  time.
