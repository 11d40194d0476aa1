First runs of release 1.2
=========================

Release 1.2 takes back hold buffers and power from the 1.1 block. These runs measured the 1.1 block,
tried the new hold and scan flow on the 1.1 netlist, and built the first 1.2 tree with the core clock
gates, which missed the 350 ps insertion limit until the gates were made ICGx4 and the tree
builder's extra buffers were taken out. No 1.2 block has been routed yet.

Measurements on the 1.1 block
-----------------------------

The 1.1 tree and global route stages were run again from the 1.1 release build's placed database,
each writing a database before its hold repair (``make hold-slack``, ``runs/hold_slack_1_1.txt``).
At FF before any repair, a shift step on one leaf had at least 13.4 ps of hold slack, a step to a
later leaf as little as -4.9 ps (1,855 steps under 15 ps), an SRAM input -28.9 ps (351 pins under
zero) and a path from an input port -17.8 ps (370 under zero). The loss from the end of global
route to the routed extraction (``make hold-loss``, ``runs/hold_loss_1_1.txt``) was at most 5.7 ps
at p99.9 outside the SRAM inputs and 10.1 ps at them, and the ECO stage's held reroute moved hold
slack by 1.1 ps at most. The power table of the 1.1 sign-off run (``make power-report``,
``runs/power_groups_1_1.txt``) gives 15.09 mW in the flops and 12.96 mW in the clock tree of the
94.92 mW, with register banks of 384 to 1,152 flops changing in 0.3% to 4% of cycles.

Trial of the hold and scan flow on the 1.1 netlist
--------------------------------------------------

The 1.1 RTL went through the new flow (SRAM clocks one stage ahead, scan order by leaf, no hold
repair at the tree stage, hold margins of 7.5, 8 and 18 ps at global route) in a checkout between
``ddcdfd7`` and ``5331e0e``, to the end of global route. The scan order took the core chains from
36.3 to 24.8 mm of scan wire, with about 200 steps a chain to a leaf at most 2.0 ps later::

   chain   flops  leaves    wire before     wire after  later steps  worst later
   0        3264     401          11730           8261          196          2.0
   3         367      40           1072            980           17          1.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial, end of global route
   * - hold buffers
     - 4,945 (routed block)
     - 1,101
   * - at scan inputs / SRAM inputs / other flop inputs
     - 2,838 / 1,187 / 1,893
     - 22 / 434 / 971 (377 from input ports)
   * - hold buffer area
     - 362.9 um2 (1.0 release figure)
     - 80.3 um2
   * - SRAM input pins under 0 ps before repair (FF, tree stage)
     - 351
     - 42
   * - cell area
     - 9,602.5 um2 (routed)
     - 9,360.0 um2

The trial used ``repair_timing -recover_power 100`` after setup repair. It resized 4,319 cells for
0.1% of the cell area and took the worst setup slack from 47.5 to 24.0 ps, since it keeps no setup
margin, and the stage ended at -2.5 ps. The flow now moves SLVT cells with more than 60 ps of slack to
LVT by its own swap instead; on the first 1.2 tree stage's database that moved 4,197 cells with the
worst slack unchanged at 60.5 ps (placement estimates). The trial was stopped after global route.

The first 1.2 tree
------------------

A clean clone of ``b4501a0`` ran ``make signoff SIGNOFF_ARGS=--record``. Synthesis gave 48,100
cells (55,858 in 1.1) and 97 clock gates, and the floorplan, at the 1.0 outline, a starting
utilization of 49.7%. The tree stage's clock report at SS::

   clock         sinks spares  insertion_max  insertion_min    skew  result
   core_clk       9865    119          381.4          307.1    74.4  FAIL insertion delay over 350.0 ps
   core port registers    1129      1266    346.3        -9.7         9.6  txd_register[47]/CLK   PASS

The tree builder put the 33 core gates on a tree of their own, with 12 delay buffers to bring each
gate to the latest gated branch, and put the register tree behind one more buffer
(``clkbuf_regs_0_core_clk``), so that ungated registers came 33 ps later than in the trial. Below
each gate it built a tree of 75 to 130 ps at SS for its 96 to 368 flops. The run was stopped during
global route.

Ways tried to bring the gated branches in, each a tree stage from the run's placed database (SS,
tree stage, placement estimates), in the order tried:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core insertion, skew (ps)
     - What limited it
   * - tree builder as it is
     - 381.4, 74.4
     - the register tree's extra buffer and the gate branches
   * - extra buffer removed, each gate fed from the register tree net whose arrival brings its flops to
       the median of the ungated ones
     - 418.8, 123.3
     - the gates needed nets 3 to 5 levels up, few and far from them, and their wires slowed whole
       halves of the tree
   * - each gate cloned at the leaves of its own tree (381 ICGx4), fed from the net above the
       nearest ungated leaf buffer
     - 412.1, 125.1
     - a gate at a leaf is 10 to 45 ps slower than the leaf buffer it replaced
   * - the same, with the gates whose flops were over 15 ps late fed one level further up (312 of 381)
     - 398.7, 111.8
     - the added loads slowed the nets one level up
   * - gates taken out while the tree is built, then one gate for each leaf and gate (1,748 ICGx4)
     - 400.7, 145.1
     - the gates' loads slowed the nets above the leaves, and ungated port registers reached 400 ps

   * - the tree builder's tree with the register tree's extra buffer and the 12 delay buffers taken
       out, each buffer's loads joined to its input net
     - 363.0, 66.8
     - the gates' own trees, behind ICGx1 gates that took up to 49 ps at SS to drive them
   * - the same, with the 33 core gates made ICGx4 before the tree is built
     - 346.8, 50.7
     - meets the limit, by 3.2 ps

The last is the flow's tree (``flow/cts_tree.tcl``, ``flow/gated_branches.tcl``). Its clock report
at the tree stage, placement estimates::

   clock         sinks spares  insertion_max  insertion_min    skew  result
   core_clk       9865    119          346.8          296.1    50.7  PASS
   lane0_clk       381      2          216.2          203.4    12.8  PASS
   cfg_clk          82      3          141.1          128.9    12.2  PASS
   core port registers    1129      1266    325.4        -9.8         9.4  txd_register[47]/CLK    PASS

   (fast corner) core_clk  9865  119  225.0  185.0  40.0  PASS

The tree is built in a session of its own, since ``repair_design`` crashed (signal 11 in
``dbNetwork::net``) in the session of the cloned gates (third row), after the gates and tree buffers
had been removed.

Global route of the gated block
-------------------------------

A global route stage from that tree stage's database, with the committed flow, read -24.6 ps of
setup and -67.6 ps of hold before repair. Setup repair and the Vt swap (3,564 SLVT cells moved to
LVT) brought setup to +20.9 ps, under the +25 ps goal before detailed routing. Hold repair found
1,377 endpoints under their margins, led by SRAM write data inputs of ``u_reconstruct.u_halo0_col1``
at -77.6 ps with the 10 ps of SRAM margin, against 42 SRAM input pins under zero before repair in the
trial on the 1.1 netlist. The worst path at FF before repair shows the cause: the gate tree, with
its delay buffers taken out, is shorter than the register tree, so a gated flop can be early::

   121.82 ^ clkbuf_leaf_2_core_clk/Y (BUFx8_ASAP7_75t_SL)
   135.35 ^ u_flit_rx0.u_first_row_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
   166.43 ^ u_flit_rx0.first_row[77]/CLK (SDFHx1_ASAP7_75t_L)
   217.50 v u_reconstruct.u_halo0_col1.u_macro/wd_in[13] (fakeram_256x64)   data arrival
   207.09 ^ u_reconstruct.u_halo0_col1.u_macro/clk (fakeram_256x64)          clock
   -43.47   slack (VIOLATED)

Taking out every delay buffer brings the latest gated branches under the limit and the earliest 40
ps ahead of the register tree. The delay buffers are to be taken out only where a branch is late. The stage had not ended when this
record was written, and the release run from a clean clone of ``b996dd4`` was at the same stage.

The second gated block
----------------------

A scratch build took the placed database of the clean-clone run of ``b996dd4`` (whose synthesis and
placement inputs are those of the later commits), ran the tree stage at ``45f38c2`` and global route
at ``eab7858``, and then detailed routing and the ECO stage's repair. Its figures served to judge
the fixes below; the release record gives those of the release run.

Gated branches and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree, 13 gated branches more than 10 ps ahead of the ungated median (323.6 ps at SS) got
one BUFx2 in front of their gates, and every gated mean then lay within -7.6 and +18.6 ps of the
median (``gate_balance.txt``). Each SRAM clock buffer moved one tree buffer up, to the third level of
the register tree. Six stopped there because a second step went past the floor of 70 ps ahead of the
latest register (347.7 ps), one met its target, and four met it during the rounds but ended above it,
since later moves loaded the same tree nets. The SRAM clock pins came to 278.4 to 308.1 ps against
299.6 to 322.5 before (``sram_clocks.txt``). A first version that stood each moved buffer beside the
tree buffer feeding it, driving the long wire to its SRAM, left the far SRAMs no earlier (303.2 to
305.1 ps for the flit transmitter's store after four steps), so the buffer stays at its SRAM.

Clock wires at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With global-route parasitics the gated block's latest register clock pin read 385.7 ps at SS,
against 346.1 at the tree stage; the 1.1 block read 341.8 there and 324.8 at sign-off. One trunk net,
``clknet_2_3_0_core_clk_regs``, gave 72 ps of slew at ``clkbuf_3_6_0_core_clk_regs`` and took that
buffer from 29.9 to 52.8 ps, with about the same capacitance as the placement estimate, so its route
had the resistance. Routed again from the same database:

.. list-table::
   :header-rows: 1

   * - Global route
     - Registers, median (ps, SS)
     - Registers, latest (ps, SS)
   * - clock nets on M4 to M7 (the flow)
     - 334.0
     - 385.7
   * - clock nets on M5 to M7
     - 327.0
     - 362.3, gated leaves to 396.5
   * - M4 to M7, ``-resistance_aware``
     - 311.9
     - 331.2
   * - M5 to M7, ``-resistance_aware``
     - 312.1
     - 331.3

The flow now routes with ``-resistance_aware``. The command takes its flags afresh at each call, so
the incremental routes after repair name it too; without that the stage ended at +6.1 ps of setup,
against +16.2 with it.

Setup after hold repair
~~~~~~~~~~~~~~~~~~~~~~~

Setup read +38.9 ps after the Vt swap (3,523 cells) and +16.2 ps at the end of the stage, on
``u_flit_rx1.position[11]``, launched from a gated branch whose gate hangs on a gate-tree leaf that
spans four gates over 55 um. None of the path's cells had moved; 839 other cells had, in the
legalization of 1,229 hold buffers. A setup repair on that database resized 19 cells (18 Vt swaps)
for +32.3 ps with hold unchanged, and the stage now repairs setup once more after hold.

Detailed routing and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ended with no router marker in 21 minutes. The clock report on the routed block's
extraction (``scripts/clock_tree.tcl``)::

   core_clk       9865    119          343.1          267.6    75.5  PASS     (SS)
   core port registers    1129      1266    322.9       -17.6        11.9  (SS)
   core_clk       9865    119          220.4          167.0    53.4  PASS     (FF)

The earliest core sinks are the SRAMs. The ECO stage read setup at -13.9 ps on the extraction against
+16.2 at global route, again on ``u_flit_rx1.position[11]``, and hold at +0.2 ps; its setup repair at
a 10 ps margin resized 3 cells for +19.4 ps and its hold repair added 6 buffers. The ECO stage now
repairs setup to a 30 ps margin.

Not run
-------

The scratch build's ECO stage was stopped in the route of its first round, to free the cores for
the release run, and the build was not carried on to sign-off. The release run is recorded in
``release_1_2.rst``. CI passed at ``b4501a0`` and at ``20a6f13`` (6 passed, 0 failed each).
