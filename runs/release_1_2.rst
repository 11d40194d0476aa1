Release 1.2
===========

Release 1.2 keeps the function, die, pins and corridors of 1.1 and takes back hold buffers and power:
core clock gating in the RTL, gated branches balanced after the tree, SRAM clocks ahead of the
registers that launch into them, scan chains stitched again by leaf, one hold repair at global route
with margins from the measured loss, a Vt swap by setup slack, a resistance-aware global route and
setup repaired again after hold. The plan is in the specification (Power and hold recovery), the
first runs in ``clock_gating_1_2.rst``.

The release run
---------------

The build
~~~~~~~~~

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

Tree stage
~~~~~~~~~~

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

Global route
~~~~~~~~~~~~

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

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing ended with no marker in 20 minutes, so no router marker was left for the ECO stage.

``scripts/hold_buffers.tcl`` on the routed block (``hold_buffers_1_2_routed.txt``) counts 1,188 hold
buffers, 2.2% of the cells and 86.6 um2 (1.0% of the cell area), all from global route, against
4,945 (7.7%) on the routed 1.1 block. By the endpoints they reach: 124 scan inputs (2,838 on 1.1),
496 SRAM inputs (1,187), 948 other flop inputs (1,893), none a crossing or an output port; 376 reach
more than one class, 371 of them SRAM inputs and other flops. Of the other flop inputs, 376 pins are
fed from input ports, 394 from flops and 48 from logic. The ECO stage adds its own.

ECO stage
~~~~~~~~~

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
