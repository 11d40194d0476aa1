Release 3.0
===========

Release 3.0 is the third set of base layers. It mends one fault seen at the ports of release 2.0: a
core reset of one neighbour during an exchange with edge-region links stopped the other link for
good, and the rerun that the specification gave then stored the other neighbour's old links as new
ones. REVISION reads 0x00000301. The RTL is ``c2cd36c``, the bench ``c2cd36c`` and ``2238647``, and
the two-link protocol model ``daf0bca``. The flow is unchanged from release 2.0.

Release 3.0 is not signed off. Its first layout run, in a clean clone from an empty build folder,
reached GDS and views, but the ECO stage's route of the whole block left 21 pins of one net over
the 320 ps slew limit, the select of the corner stream's new output multiplexer (First layout run).
The same net put the worst core setup path at +4.1 ps at SS, which the setup stage took to +30.4 ps
in the flow's timing.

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

All 21 pins over the limit are loads of one net, ``net3605``, which a placement buffer drives to 93
inputs in ``hxe_corner_order``: the select of the head register's input between the tail register and
the arriving data, which carries the 0x8000 link in place of an empty entry. The ECO stage's limit
check after its route::

    Pin                                    Limit    Slew   Slack
    _66012_/A2                            320.00  340.43  -20.43 (VIOLATED)
    _65975_/A2                            320.00  340.39  -20.39 (VIOLATED)
    _65617_/B                             320.00  337.45  -17.45 (VIOLATED)
    _65698_/B                             320.00  320.04   -0.04 (VIOLATED)

The project's own timing (``scripts/report_setup.tcl`` at SS, on the ECO stage's database with its
parasitics) puts the worst core endpoints on the same register::

    u_corner_order.corner_data_out[88]/D (SDFHx1_ASAP7_75t_L) 1216.44 1212.37    4.07 (MET)
    u_corner_order.corner_data_out[187]/D (SDFHx1_ASAP7_75t_L) 1217.57 1211.38    6.19 (MET)

The setup stage then moved 41 cells on these paths to LVT, which the slew of the net does not
depend on. The release 2.0 block had no such net: its extraction left nothing for the ECO stage. Here the
extraction before the ECO already read setup +10.9 ps, and the route of the whole block then took the
net over the limit, which the ECO stage reports but does not repair. The next layout needs the
select's fan-out cut in the RTL, for example a copy of the select register for each quarter of
the 192 bits, kept apart in synthesis, and the ECO stage to repair slew after its own route.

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
buses up to 157.4 ps at SS), and the rest had not ended.


What failed or was not run
--------------------------

- Release 3.0 is not signed off. The first layout run left 21 pins of the corner stream's output
  select over the 320 ps slew limit after the ECO stage (review X9).
- The starting utilization is 50.7% against 52% (``signoff/pending``), since the die is held at the
  1.0 outline.
- A far end's INIT between software's clear of ``LINK_DOWN`` and its START (review X4) is not
  mended, and the model takes the two as one step.
- The bench shows an ended exchange's corner stream with empty links only, and with C's edge links
  after link 0's empty ones. Received edge links of the link that went Down before its empty ones
  were shown only by ``far_reset``'s check on a bad input. A START in the cycle of a fill step
  (review X7) is not reached by any run.
- The landing test on ``2238647`` passed (6 passed, 0 failed): bench 12 of 12 and the second bench,
  coverage 100% of lines and branches, mutants 30 of 30 and 19 of 20 (93 survives, as on 2.0).
