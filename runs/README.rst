Runs
====

One row a run of the flow, newest last. Timing is at SS with OCV and uncertainty and rests on
typical-only SRAM views, so it is an estimate. Placement rows use estimated wires and ideal clocks,
later rows propagated clocks. A record of each run that decided something lies beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core / lanes (ps)
     - TNS core (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synthesis bring-up
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - ``synth_register_names.rst``
   * - first placement
     - global placement, GPL-0305
     - not reached
     - not reached
     - not reached
     - diverged
     - not run
     - core 31,243 um2
     - ``place_fence_divergence.rst``
   * - full design placed
     - detailed placement
     - -32.8 / 58.9
     - -794.0
     - -8.6
     - not run
     - not run
     - die 32,811 um2, 55% used
     - ``place_first.rst``
   * - early sign-off
     - constraints on the placed design
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - as above
     - ``early_shift_ports.rst``
   * - full RTL, staple output split
     - detailed placement
     - +29.9 / +353.8
     - 0
     - -7.5
     - not run
     - not run
     - die 33,276 um2, 55% used
     - ``place_staple_ready.rst``
   * - deskew fix, clock trees (``b444d04``)
     - global route
     - +11.0 / not recorded
     - 0
     - +1.0 (after repair)
     - 0 after 9 extra rounds
     - not run
     - as above
     - ``cts_first.rst``
   * - port buffer, SRAM leaves (``0a60dbf``)
     - detailed route and fill
     - +2.3 at global route
     - 0
     - -2.4 at global route
     - 0 after 10 extra rounds
     - 2 router markers
     - die 33,276 um2, 57.5% used
     - ``cts_first.rst``
   * - first whole sign-off (``57e17a7``)
     - signed off, FAIL on 4 checks
     - -1.5 / +233.9 (lanes from the routed timing report)
     - -2.4
     - -4.8 (func), -104.8 (shift)
     - 0
     - 0 DRC, 2 router markers
     - as above
     - ``signoff_first.rst``
   * - ECO on the routed database (``1651ab7``)
     - detailed route of the changed nets, stopped
     - -15.4 before repair
     - not recorded
     - -13.0 before repair
     - not recorded
     - 1,381,299 markers in round 0
     - 253 cells added
     - ``eco_first.rst``
   * - ECO, locked cells, full detailed route (``57e17a7`` database)
     - detailed route of every net
     - not measured
     - not measured
     - not measured
     - not recorded
     - 2 router markers (the corner SRAMs of that floorplan)
     - 253 cells added
     - ``eco_second.rst``
   * - second whole sign-off (``44dba42``)
     - signed off, 41 pins over slew
     - +14.7 / +252.5 (lanes from the routed timing report)
     - 0
     - +3.4 (func and shift)
     - 0
     - 0 DRC, 0 router markers
     - die 33,276 um2, 58.1% used
     - ``signoff_second.rst``
   * - sign-off with the ECO (``0c3bd08``)
     - signed off, 1 pin over slew
     - +26.1 / +252.5 (lanes from the second run's routed timing report)
     - 0
     - +6.6 (func and shift)
     - 0
     - 0 DRC, 0 router markers
     - die 33,276 um2, 58.1% used
     - ``signoff_third.rst``
   * - receive latency (``57e17a7``)
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
     - ``receive_latency.rst``

   * - multiplier count at 6, 7 and 8 (``8371423``)
     - RTL simulation, whole bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 55,521 cells at 6
     - ``multipliers.rst``
   * - exploratory closure flow (RTL of ``3301cb6``)
     - ECO decision on the routed block
     - +29.3 core (extraction, before ECO)
     - 0
     - -0.1 before ECO
     - 0
     - 0 router markers; 15 slew misses before ECO
     - die 32,121 um2
     - ``signoff_closure.rst``
   * - closure run (``dab11f5`` layout, ``4180f5f``)
     - SIGNOFF PASS; the views check then failed on 6 Liberty arcs
     - +27.7 core
     - 0
     - +7.6 (func and shift)
     - 0
     - 0 DRC, 0 router markers
     - die 32,235 um2, 57.6% used
     - ``signoff_closure.rst``
   * - release 1.0 (``dab11f5`` layout, ``4d31859``)
     - signed off, SIGNOFF PASS and ``--release`` PASS, every own check passed
     - +27.7 core
     - 0
     - +7.6 (func and shift)
     - 0
     - 0 DRC, 0 router markers
     - die 32,235 um2, 57.6% used
     - ``release_1_0.rst``
   * - release 1.1, first flow (``7444f7b`` to ``292bb90``)
     - global route, stopped in detailed routing
     - +26.2 (global route estimate)
     - 0
     - +9.7 (global route estimate, both corners)
     - 0
     - not run
     - 130 spare groups, 187.6 um2
     - ``flow_1_1_first.rst``
   * - release 1.1, second flow (``a6bb441`` to ``1af2117``, from the clock tree stage)
     - detailed route (1 short), ECO acting on 24 slew pins
     - +37.2 (extracted, before the ECO)
     - 0
     - +4.7 (extracted, before the ECO)
     - 0
     - 1 router marker before the ECO
     - 130 spare groups, 187.6 um2
     - ``flow_1_1_second.rst``
   * - release 1.1, first release run (clean clone of ``a83301e``, pulled to ``b495e07`` before the ECO)
     - sign-off (FAIL: electrical, routing)
     - +37.8 (sign-off)
     - 0
     - +7.9 (sign-off, worst corner)
     - 0
     - 0 DRC, 2 corner spacing markers (routing check)
     - 9,602.3 um2 of cells, 130 spare groups
     - ``release_1_1.rst``
   * - release 1.1 (clean clone of ``1c4bdfe``, pulled to ``34f92c1`` before the ECO and to ``5e18de6``)
     - sign-off PASS, ``--release`` PASS, own checks pass; trial PASS
     - +37.7 (sign-off)
     - 0
     - +7.9 (sign-off, worst corner)
     - 0
     - 0 DRC, 0 routing violations
     - 9,602.5 um2 of cells, 130 spare groups
     - ``release_1_1.rst``
   * - 1.2 trial: 1.1 netlist, 1.2 hold and scan flow (between ``ddcdfd7`` and ``5331e0e``)
     - global route, stopped
     - -2.5 (global route, after ``-recover_power``)
     - -2.5
     - +3.7 (global route estimate)
     - 0
     - not run
     - 9,360.0 um2 of cells, 1,101 hold buffers
     - ``clock_gating_1_2.rst``
   * - 1.2 first tree (clean clone of ``b4501a0``)
     - tree stage, core insertion 381.4 ps at SS; stopped in global route
     - +32.8 core (tree stage)
     - 0
     - not measured
     - not run
     - not run
     - 48,100 cells after synthesis
     - ``clock_gating_1_2.rst``
   * - 1.2 second gated block (scratch, tree stage ``45f38c2``, global route ``eab7858``)
     - ECO stage's repair; stopped in its route
     - +16.2 core (global route); -13.9 on the routed extraction
     - 0
     - +2.5 (global route estimate); +0.2 routed extraction
     - 0
     - 0 routing violations
     - 1,229 hold buffers at global route
     - ``clock_gating_1_2.rst``
   * - 1.2 first release run (clean clones of ``eab7858``, ``82e5eb6``, ``6e3b72c``, ``8020d27``,
       ``d1baa7d``, ``bef0349``)
     - ECO stage, stopped: markers left at every halo (3 new after rounds 4 and 5, 104 at 0.5 um)
     - +31.1 core (global route); +19.6 on the routed extraction before the ECO
     - 0
     - +0.8 (global route); -3.5 on the routed extraction before the ECO
     - 0
     - 0 routing violations
     - 1,188 hold buffers at global route
     - ``release_1_2.rst``
   * - 1.2 scratch build (clean clone of ``d2850a4``, first release run's tree stage)
     - ECO stage's first window round, stopped; whole route of the repaired block (``64f5598``) with
       no marker
     - +43.5 core (global route); +33.7 extracted before the ECO, +32.6 after the whole route
     - 0
     - +7.55 (global route); -4.5 extracted before the ECO, -3.3 after (SRAM pins at 8 ps more)
     - 0
     - 0 routing violations
     - not measured; hold loss tables in ``hold_loss_1_2_scratch.txt``
     - ``release_1_2.rst``
   * - 1.2 second release run (clean clones of ``d2850a4`` to detailed routing, ``64f5598`` from
       the ECO stage)
     - SIGNOFF FAIL: equiv, rtl, gatesim, power, ir, goals (one connection changed by the scan
       restitch); trial metal-only route left 4 markers
     - +33.4 core (sign-off, SS func)
     - 0
     - +2.3 (sign-off, FF)
     - 0
     - 0 DRC, 0 router markers
     - 8,730.4 um2 of cells, 53,498 cells placed
     - ``release_1_2.rst``
   * - 1.2 release run, without the hold stage (clean clones of ``d2850a4`` to the tree,
       ``e5c3240`` to global route, ``cd5d38e`` from detailed routing)
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS, own checks passed, trial SIGNOFF PASS; SRAM input
       hold +7.1 ps at FF, under the release's 7.9
     - +33.2 core (sign-off, SS func)
     - 0
     - +1.6 (sign-off, FF)
     - 0
     - 0 DRC, 0 router markers
     - 8,731.9 um2 of cells, 53,519 cells placed
     - ``release_1_2.rst``
   * - 1.2 release run (those databases to the ECO stage, clean clone of ``a669e16`` from the hold
       stage)
     - SIGNOFF PASS, ``--release`` SIGNOFF PASS, own checks passed, trial SIGNOFF PASS (release 1.2)
     - +33.2 core (sign-off, SS func)
     - 0
     - +3.8 (sign-off, FF); SRAM inputs +10.7
     - 0
     - 0 DRC, 0 router markers
     - 8,731.9 um2 of cells, 53,519 cells placed
     - ``release_1_2.rst``
   * - 1.2 rebuild (one clean clone of ``a669e16``, one run)
     - ``make signoff``: 28 passed, record failed (the run-record file at ``a669e16`` held the 1.1 figures); own checks passed
     - +33.2 core (sign-off, SS func)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 DRC, 0 router markers
     - the release layout: frozen comparison 25 of 25, 0 cells and nets changed
     - ``release_1_2_1.rst``
   * - 1.2.1 first revision sign-off (dev build, routing, timing and layout only)
     - SIGNOFF FAIL: routing, 7 corner spacing markers between changed and held nets
     - +33.7 core (sign-off, SS func)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 7 corner spacing markers (sign-off's routing check)
     - 8,731.9 um2 of cells, 0 cells added
     - ``release_1_2_1.rst``
   * - 1.2.1 second revision sign-off (dev build, window check and keepouts)
     - SIGNOFF FAIL: goals, cells_added 1 (an unconnected tie-high put to use); record, no row yet
     - +33.2 core (sign-off, SS func)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - 0 DRC, 0 router markers
     - 8,731.9 um2 of cells
     - ``release_1_2_1.rst``
   * - 1.2.1 release run (clean clone of ``aab1ea3`` on the released 1.2 database)
     - SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30); own checks as in the record
     - +33.2 core (sign-off, SS func)
     - 0
     - +3.8 (sign-off, FF); SRAM inputs +10.7
     - 0
     - 0 DRC, 0 router markers
     - 8,731.9 um2 of cells, 0 cells added, removed, moved or resized, 26 nets rerouted
     - ``release_1_2_1.rst``
   * - 2.0 first layout run (clean clone of ``30188c8``, stopped while writing the views)
     - hold stage
     - +6.1 core at ``staple_data[260]`` (flow, SS); +24.0 after the ECO stage
     - 0
     - +3.0 (flow, FF, SRAM clock pins at 8 ps more)
     - 0
     - 0 router markers
     - 49,120 cells after synthesis, 7,300.6 um2 at the floorplan
     - ``release_2_0.rst``
   * - 2.0 layout run (clean clone of ``f4a174b`` on the first run's databases up to the hold stage)
     - SIGNOFF PASS (28, record written); own clock report failed (core skew 182.0 ps, insertion 351.6
       ps at SS)
     - +37.4 core (sign-off, SS func)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0 DRC, 0 router markers
     - 8,929.8 um2 of cells
     - ``release_2_0.rst``
   * - 2.0 release run (clean clone of ``f7e3463``, empty build folder)
     - SIGNOFF PASS (28, record written), ``--release`` SIGNOFF PASS (29); every own check passed (core
       insertion 328.2 ps, skew 74.2 ps at SS)
     - +34.2 core (sign-off, SS func)
     - 0
     - +1.2 (sign-off, FF); SRAM inputs +10.2
     - 0
     - 0 DRC, 0 router markers
     - 8,902.4 um2 of cells, the ECO stage stood aside
     - ``release_2_0.rst``
   * - 3.0 first layout run (clean clone of ``c2cd36c``, empty build folder)
     - GDS and views; 21 pins over the slew limit after the ECO stage; sign-off electrical check FAIL (slew 332.1 ps SS, 346.7 ps FF), slack, LVS and bench passed, the rest not ended when this table was written
     - +30.4 core (flow, SS, after the setup stage; +4.1 before it)
     - 0
     - +2.4 (flow, FF)
     - 0
     - 0 router markers
     - 50,689 cells after synthesis, 206 added by the ECO stage
     - ``release_3_0.rst``
   * - 3.0 second layout run (the first run's build from its ECO route; ECO slew round of ``5e2fb86``,
       setup stage of ``90a658e``, sign-off at ``7fe9955``)
     - SIGNOFF PASS (28, record written), ``--release`` SIGNOFF PASS (29); every own check passed
       (core insertion 327.7 ps, skew 76.5 ps at SS)
     - +39.7 outputs, +59.2 core (sign-off, SS func)
     - 0
     - +2.8 (sign-off, FF); SRAM inputs +9.4
     - 0
     - 0 DRC, 0 router markers
     - 9,075.5 um2 of cells; after the first run's ECO 2 slew buffers and 100 Vt changes (12 for hold, 88 for setup)
     - ``release_3_0.rst``

The routed picture ``route.png`` is generated by ``make route-picture`` from the GDS and shows the
signal layers M2 (blue), M3 (green), M4 (amber), M5 (red), M6 (violet) and M7 (cyan).

The placement picture ``place.png`` is generated by ``make picture`` from the placed database. It
shows the macros in cyan, the lane units in red inside their fences at the west edge, flit receive
in orange, flit transmit in green, the gather in blue, reconstruction in purple, corner ordering in
brown, the register port in pink, other cells in grey, and the M7 corridors as light stripes.

``gray_buses.txt``, ``clock_tree.txt`` and ``cell_report.txt`` are copies of the reports that
``make gray-report``, ``make clock-report`` and ``make cell-report`` wrote for the routed database
with the ECO (commit ``0c3bd08``). ``gray_buses.txt`` is the Gray bus report of the
hand-off, with each bus's delay and spread at SS and FF.

``hold_loss_1_2_scratch.txt``, ``hold_loss_1_2_second_run.txt``, ``hold_buffers_1_2_second_run.txt`` and
``clock_tree_1_2_second_run.txt`` are copies of reports from the scratch build and the second release run of 1.2, each described in
``release_1_2.rst``.

``hold_loss_1_2_release_run.txt``, ``hold_buffers_1_2_release_run.txt``,
``clock_tree_1_2_release_run.txt`` and ``power_groups_1_2.txt`` are copies of reports of the 1.2
release run (``make hold-loss``, ``make hold-report``, ``make clock-report`` and ``make
power-report``), described in ``release_1_2.rst``. ``route.png`` shows the release 3.0 block (second
3.0 layout run, signed off at ``7fe9955``), ``route_2_0.png`` the 2.0 release block (release run of
``f7e3463``), ``route_1_2.png`` the 1.2 release block, and ``route_1_1.png`` the 1.1 release block.

``revision_1_2_1_region.png`` is generated by ``make eco-picture`` from the 1.2.1 revision's DEF and
new wiring, and ``base_1_2_comparison.txt`` is an excerpt of the frozen comparison of the 1.2 rebuild,
both described in ``release_1_2_1.rst``. ``spares_1_2_1.txt`` and ``new_paths_1_2_1.txt`` are copies of the spare report and ``make eco-paths`` on the 1.2.1 release run's database.

``power_groups_2_0_second_run.txt``, ``clock_tree_2_0_second_run.txt``, ``gray_buses_2_0_second_run.txt``,
``cell_report_2_0_second_run.txt`` and ``sram_clocks_2_0_second_run.txt`` are copies of ``make
power-report``, ``make clock-report``, ``make gray-report`` and ``make cell-report`` and of the tree
step's SRAM clock report on the second 2.0 layout run's database (``f4a174b``), whose clock report
failed. The files ending in ``_2_0_release_run.txt`` are the same reports, with the tree step's gate
balance report, ``make hold-report`` and ``make hold-loss`` (global route to detailed route), from the
2.0 release run (``f7e3463``). Both runs are described in ``release_2_0.rst``.

``route_3_0_first_run.png`` shows the block of the first 3.0 layout run, made by ``flow/route_picture.py``
from its GDS. ``eco_limits_3_0_first_run.txt`` is the ECO stage's slew and capacitance report after its
route, and ``sram_clocks_3_0_first_run.txt`` the tree step's SRAM clock report, of the same run
(``c2cd36c``), described in ``release_3_0.rst``.

``power_groups_3_0_second_run.txt``, ``clock_tree_3_0_second_run.txt``, ``gray_buses_3_0_second_run.txt``,
``cell_report_3_0_second_run.txt`` and ``hold_buffers_3_0_second_run.txt`` are copies of ``make
power-report``, ``make clock-report``, ``make gray-report``, ``make cell-report`` and ``make
hold-report`` on the second 3.0 layout run's database, signed off at ``7fe9955`` and described in
``release_3_0.rst``. ``route.png`` is that block's picture, made by ``flow/route_picture.py`` from
its GDS.
