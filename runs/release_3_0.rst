Release 3.0
===========

Release 3.0 is the third set of base layers. It mends one fault seen at the ports of release 2.0: a
core reset of one neighbour during an exchange with edge-region links stopped the other link for
good, and the rerun that the specification gave then stored the other neighbour's old links as new
ones. REVISION reads 0x00000301. The RTL is ``c2cd36c``, the bench ``c2cd36c``, ``2238647`` and
``f951656``, and the two-link protocol model ``daf0bca``. The flow is that of release 2.0 with two
changes that the first layout run called for: the ECO stage repairs slew after its own route
(``5e2fb86``), and the setup stage moves LVT cells to SLVT on paths that hold no RVT cell
(``90a658e``).

Release 3.0 is signed off. Its first layout run, in a clean clone of ``c2cd36c`` from an empty
build folder, left 21 pins of the corner stream's head-register enable over the 320 ps slew limit
after the ECO stage's route of the whole block, which the stage reported but did not repair (First
layout run). The ECO stage now repairs slew after its own route, and the second layout run took the
first run's build on from that route (Second layout run). In the checkout of ``7fe9955``,
``signoff run signoff/hxe.toml -j 8 --record`` gave SIGNOFF PASS (28 checks passed), and ``signoff
run signoff/hxe.toml -j 8 --release`` on the same build gave SIGNOFF PASS as a release (29 checks
passed, record compared).

The fault
---------

Node A has link 0 to node B and link 1 to node C, with 300 links each way, 200 face links and 100
edge-region links on each link, link 0's at release positions 0 to 99 and link 1's at 100 to 199,
and ``CORNER_COUNT`` 200. B alone is reset after sending 40 to 150 of its links.

- A's receiver of link 0 disarmed at the Down, so B's edge links never came and A's corner release
  stayed at position 0.
- A's receiver of link 1 refused C's edge links from release position 128 on, as the release window
  requires, and C's timer replayed links 228 to 291 for good.
- Software that ran the exchange again at once, as the specification then said, found both links
  idle. Its START re-armed link 1 at position 0 while C still replayed its old links with the
  sequence numbers that A expected next, and A stored them as the first links of the new exchange.

The bench run ``far_reset_corner`` drives that case. On the 2.0 sources it stops at its bound::

    BENCH FAIL: far_reset_corner at 12115.784 ns: far end 1 has not finished 9324 cycles after far end 0's
    reset (bound 9300): 228 of its 300 links acknowledged, 300 of ours stored, 20 replays, corner release
    at 0, STATUS 000042ff

Repair
------

A receiver that is armed when its link goes Down now fills the rest of its exchange. It steps
``position`` on to ``RX_COUNT``, one position every 4 cycles, passes over face positions and marks
each edge-region position's corner entry occupied and empty under the release window rule. The
release takes an empty entry in its turn and sends a link of twelve reals 0x8000, a value that the
rounding never gives, so every exchange carries exactly ``CORNER_COUNT`` links. Software at an end
that saw ``LINK_DOWN`` runs the exchange again only once every link is Up, each link without
``LINK_DOWN`` is done, the release has reached ``CORNER_COUNT`` and no link is busy, and the far end
of the other link starts nothing before the two ends have agreed on the rerun (specification, Link
initialisation and Corner ordering).

In the RTL, ``hxe_flit_rx`` keeps ``position`` at the Down and gives each step of the fill a
``corner_fill`` strobe, and ``hxe_corner_order`` keeps 128 empty flags beside the occupied flags and
puts the 0x8000 link in place of the store's data at the end of the read pipeline.

.. list-table::
   :header-rows: 1

   * - Run
     - 2.0 sources
     - 3.0
   * - ``far_reset_corner`` (seed 31, B reset after 85 links)
     - C stays at 228 of 300 links acknowledged, release at 0
     - C done 1,782 cycles after B's reset, bit 12 by 1,794; the ended exchange carries 100 empty
       links, then C's 100 edge links; the rerun delivers every link once and in order
   * - ``far_reset`` (both far ends reset during their face links)
     - passes under the old rule
     - follows the new rerun rule; the ended exchange carries 64 of 64 positions, all empty
   * - ``far_reset_mixed`` (seed 32, B reset after 17 of its edge links)
     - not run
     - C done and bit 12 set 3,955 cycles after B's reset; the ended exchange carries B's 17 links,
       83 empty links and C's 100 links in release order; the rerun delivers every link once
   * - ``fill_start`` (seed 33, START on 12 consecutive cycles after a fill step)
     - not run
     - each new exchange starts clean, with no link of the ended exchange and no empty link

Protocol model and review
-------------------------

The repair changes the link protocol, so it was model-checked before the RTL was written. The new
two-link model holds node A with both links, the corner release, the far ends B and C, one START at
each end and one reset of B (protocol model notes). Its three runs pass (the largest 1,622,594 states
in 47 s at 4 threads), and the full ``make model`` passed in 594 s. Its variants fail on the old
rules: ``two_links_fill`` (no fill) fails the liveness property, ``two_links_rerun`` (rerun at once)
stores a link of another exchange, and ``two_links_release`` (rerun before the release reaches
``CORNER_COUNT``) drops a stored corner link.

A reader who had only the requirements and the changed specification worked cases through the new
rules (review X2 to X8). Two changed the design: the release first sent nothing for an empty entry,
which leaves a consumer that counts ``CORNER_COUNT`` links out of step, so it now sends the 0x8000
link, and a START in the cycle of a fill step wins over it. The others changed the text. X4, a far
end's INIT between software's clear of ``LINK_DOWN`` and its START, is not mended (What failed or was
not run).

First layout run
----------------

The run was made in a clean clone of ``c2cd36c`` with an empty build folder: ``make gds views`` from
22:06 UTC. Before sign-off the clone moved to ``2238647``, which changes only the bench, the protocol
model and the documents, so that the sign-off's bench holds the updated ``far_reset``. The flow is
that of release 2.0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - synthesis to detailed placement
     - 50,689 cells after synthesis (49,120 on 2.0), 7,463.2 um2 of cells, 50.7% of the core
     - 18 min
   * - clock trees
     - three gates raised, 20 delay buffers on 19 gates; the 11 SRAM clock pins 273.0 to 287.6 ps
       against a latest register of 338.8 ps; setup +59.0 ps, hold -16.8 ps before repair (SS and FF,
       estimated wires)
     - 9 min
   * - global route with its hold repair and closing rounds
     - setup +40.2 ps, hold +7.5 ps
     - 34 min
   * - detailed route
     - 0 violations
     - 64 min
   * - ECO stage
     - extraction: setup +10.9 ps, hold -3.7 ps (SRAM clock pins at 8 ps more), one pin over the
       slew limit; 1 buffer for the slew, 198 hold buffers and 1 Vt change (206 cells), the whole
       block routed again with 0 markers after 16 iterations; then 21 pins over the slew limit, setup
       -13.0 ps and hold +3.5 ps in the stage's own timing
     - 101 min
   * - hold stage
     - hold at FF from +1.1 to +2.4 ps, one round
     - 4 min
   * - setup stage
     - 41 cells on 14 endpoints under 30 ps to LVT, setup at SS from +4.1 to +30.4 ps, hold at FF
       +2.4 ps before and after
     - 3 min

All 21 pins over the limit are loads of one net, ``net3605``, which a placement buffer (BUFx10)
drives to 92 inputs in ``hxe_corner_order``: the load enable of the corner stream's head register,
``~corner_valid | corner_ready``, which reaches the 192 bits of ``corner_data_out``. Release 2.0 has
the same enable. The ECO stage's limit check after its route::

    Pin                                    Limit    Slew   Slack
    _66012_/A2                            320.00  340.43  -20.43 (VIOLATED)
    _65975_/A2                            320.00  340.39  -20.39 (VIOLATED)
    _65617_/B                             320.00  337.45  -17.45 (VIOLATED)
    _65698_/B                             320.00  320.04   -0.04 (VIOLATED)

On the detailed route's extraction every load of the net read under 280 ps. The net kept its driver, its 92
loads and 17.0 fF of wire through the ECO stage, but the route of the whole block gave it another
shape: at ``_66012_/A2`` the slew at SS rose from 272.7 to 327.7 ps, with the BUFx10's output at
130.6 and 124.9 ps.

The project's own timing (``scripts/report_setup.tcl`` at SS, on the ECO stage's database with its
parasitics) puts the worst core endpoints on the same register::

    u_corner_order.corner_data_out[88]/D (SDFHx1_ASAP7_75t_L) 1216.44 1212.37    4.07 (MET)
    u_corner_order.corner_data_out[187]/D (SDFHx1_ASAP7_75t_L) 1217.57 1211.38    6.19 (MET)

The setup stage then moved 41 cells on these paths to LVT, which the slew of the net does not
depend on. The release 2.0 block had no such net: its extraction left nothing for the ECO stage. Here
the extraction before the ECO read hold -3.7 ps, and the route of the whole block then took the net
over the limit, which the ECO stage reported but did not repair.

Sign-off of this build, ``signoff run signoff/hxe.toml -j 8 --record`` from 02:24 UTC with the
project's own checks beside it in three groups of ``make``, failed on the slew of that net::

    FAIL  electrical   7 of 13 items passed, 445 s
            fail slew/func/SS: 18 pins over; worst _66012_/A2 0.3321 ns (at most 0.32), _65975_/A2 0.332 ns (at most 0.32)
            fail slew/func/FF: 24 pins over; worst _66012_/A2 0.3467 ns (at most 0.32), _65975_/A2 0.3467 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 456 s

When this record was written (02:55 UTC), these checks had ended: electrical failed as above, and
lock, placement, size, structure, grid, design, equiv, parasitics, corners, slack (36 of 36),
crossings, LVS and bench (20 of 20) passed, with frozen, antenna and rebuilt not applicable. DRC,
routing, gatesim, coverage, mutants, power, IR, clocks and the remaining checks had not ended, so
this build has no verdict in the record. Of the own checks, ``scan-sim``, ``xsim`` and
``gray-report`` had passed, each with its bad input failing (Gray buses 0 of 8 failing, write
buses up to 157.4 ps at SS), and the rest had not ended. The session ended before them, and the
second layout run took on this build.

Second layout run
-----------------

The ECO stage of ``5e2fb86`` (``flow/eco_stage.sh``) judges the extraction of each of its routes
against the slew and capacitance limits. A pin over them takes a slew round: buffers by the stage's
rule on that extraction, legalization of the new cells only, guides from a global route and another
route of the whole block, each unchanged net from the guides it was last routed from. The stage
fails if a pin is over after the second slew round.

The second run continued the first run's build in ``/work/r43``. Up to the ECO stage's first route
the inputs of ``5e2fb86`` are those of ``c2cd36c`` in content (``git diff`` of the RTL, constraints and
flow lists only the ECO stage's scripts, the setup stage and the ``Makefile``), so the first run's
databases stand. ``make eco ECO_RESUME=1`` started the stage at the limits of the first run's
route, which read the same 21 pins and setup -13.0 ps as before. The setup stage of ``90a658e``
followed, and ``make gds views`` at ``3de153c``. The ECO and hold stages' inputs are the same in
content at ``3de153c`` as at ``5e2fb86``, so their databases were given one new time stamp after the
checkout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - ECO stage, limits after the first route
     - 21 pins over the slew limit (as in the first run), setup -13.0 ps and hold +3.5 ps in the
       stage's own timing
     - 4 min
   * - slew round
     - ``net3605`` over at 20 pins: a BUFx6f at (203.20, 47.12) um drives 85 of its 92 loads;
       ``_17978_`` over at its one load: a BUFx6f beside it; 2 cells added, 4 nets with changed pins,
       the whole block routed again with 0 markers
     - 61 min
   * - ECO stage, limits after the second route
     - 0 pins over the slew or capacitance limit, setup -27.7 ps and hold +1.4 ps in the stage's own
       timing
     - 3 min
   * - hold stage
     - 12 cells to RVT, hold at FF from +0.1 to +1.4 ps (SRAM clock pins at 8 ps more), setup at SS
       -10.1 ps before and after
     - 4 min
   * - setup stage
     - first round 59 cells on 22 endpoints to LVT, setup at SS from -10.1 to +22.0 ps; second round
       29 cells to SLVT on the 9 endpoints under 30 ps, 7 of them with no RVT cell left; setup at SS
       +33.5 ps, hold at FF +2.1 ps before and after
     - 9 min
   * - fill, GDS and views
     -
     - 17 min

The slew round's buffer on the head register's enable lengthened the path from ``corner_ready``
to ``corner_data_out``. With the setup stage of ``5e2fb86`` it stopped at +22.0 ps at SS on
``corner_data_out[88]``, under the release goal of +25 ps, with only LVT and SLVT cells on seven
such paths. The setup stage of ``90a658e`` takes the LVT logic cells of a path that holds no RVT
cell to SLVT, with the same 10 ps of hold room at FF.

Sign-off of this build ran in the checkout of ``7fe9955``, which removes the pending row of the
slew miss, with the project's own checks beside it in three groups of ``make`` (the list of ``make
signoff``), from 05:45 UTC. A first start at ``3de153c`` was stopped once its electrical check had
passed, since the pending row then named a failure that no longer occurred.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (``7fe9955``)
     - Result
   * - verdict
     - SIGNOFF PASS, 28 checks passed, record written (not applicable: frozen, antenna, rebuilt, levels,
       faults); ``--release`` from 06:31 UTC: SIGNOFF PASS, 29 checks passed, record compared
   * - setup at SS, func
     - +39.7 ps at ``staple_data[75]`` (from ``u_reconstruct.read_slot``), +59.2 ps at the other
       endpoints (``corner_ready`` to ``u_corner_order.corner_data_out[165]``)
   * - hold at SS and FF
     - +24.1 ps (``axi_rdata[115]`` to ``u_gather.r0_data[115]``) and +2.8 ps (``axi_rdata[233]`` to
       ``u_gather.r0_data[233]``)
   * - slew, capacitance
     - 0 pins over, worst slew 304.4 ps at SS and 298.7 ps at FF against 320 ps
   * - power on the workload at TT
     - 86.53 mW, 58.60 mW of it in the SRAMs
   * - cell area, cells after synthesis
     - 9,075.5 um2, 50,678
   * - static IR drop
     - 2.19% on VDD (15.4 mV), 2.10% on VSS
   * - routing, DRC, LVS
     - 0 violations, deck of 258 rules passed, 0 shorts and 0 opens
   * - bench, coverage, mutants
     - 12 of 12 runs and the 11 runs of the second bench, 100% of 1,109 lines and 490 branches, 30 of
       30 and 19 of 20 (93 survives)

Every own check of ``make signoff`` passed, each with its bad input failing: core insertion 327.7 ps
and skew 76.5 ps at SS (``clock_tree_3_0_second_run.txt``), Gray buses 125.2 to 176.6 ps at SS,
8 scan chains in 3,430 shifts, 0 unknowns in the four-state simulation of the RTL, latency 13 to 15
cycles at fill 8, views within 0.1 ps of the block's timing, SRAM input hold +9.4 ps at FF, the
abstract against the 1.0 pins, and the reconstruction rate at every multiplier count. Outside ``make
signoff``, ``make xsim-netlist XSIM_NETLIST=build/hxe/views/hxe.v`` ran the four-state simulation on
the hand-off netlist: 0 unknowns in 8,025 ns, 213 s. The hand-off GDS has SHA-256
``1c9658f5...52025a``.

``make hold-loss`` reads the ECO stage's loss of hold at FF from the
detailed route's extraction to the stage's last one as 7.3 ps at most at input ports, 2.6 ps at SRAM
inputs and 7.5 ps on scan shift paths.

A clean run of ``3de153c`` from an empty build folder, started at 03:43 UTC on 6 of the 15 cores,
gave the same synthesis netlist, but its placed DEF puts one flop
(``u_lane_rx1.entry_position[2][1]``) in orientation S where the first run has FS, so its route
differs (634,013 vias against 634,088). Its detailed route's extraction already read the
head-register enable over the slew limit at 17 pins, and its ECO stage's repair put the same
BUFx6f on 85 of the enable's loads, with 201 cells added in all. The run was stopped in the ECO
stage's route and stands behind no figure. With the cores cut to 6 the placement did not repeat the first run's;
whether a clean run on all 15 cores repeats it was not tried for this release.


What failed or was not run
--------------------------

- The layout of record is not one clean run. Its stages up to the ECO stage's first route come from
  the first run's clean clone of ``c2cd36c``, the slew round and the hold stage from ``5e2fb86``,
  and the setup stage, GDS and views from ``3de153c``, each with the same stage inputs in content as
  ``7fe9955``. The clean run of ``3de153c`` on 6 cores placed one flop differently and was stopped
  in its ECO stage.
- The ECO stage's failure after a second slew round has not been seen: the second run needed one
  round.
- The starting utilization is 50.7% against 52% (``signoff/pending``), since the die is held at the
  1.0 outline.
- A far end's INIT between software's clear of ``LINK_DOWN`` and its START (review X4) is not
  mended, and the model takes the two as one step.
- A START in the cycle of a fill step that writes corner flags (review X7) is not reached at the
  bench. ``fill_start`` meets steps over face positions and positions at or past ``CORNER_COUNT``,
  and that one of its 12 STARTs meets a step rests on the fill's delay being the same in each trial.
- The landing test on ``3de153c`` passed (6 passed, 0 failed): bench 12 of 12 and the second bench
  of 11, coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20 (93 survives, as on 2.0).
