Placement of the full design
============================

The first run of the full RTL from synthesis to detailed placement took 8 minutes 42 seconds on 8
threads. Figures are at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold uncertainty,
estimated wires and ideal clocks. The SRAM views are typical only, so paths through a macro are
estimates. No timing repair and no hold repair were run in this stage.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - ``core_clk``
     - -32.8 (28 endpoints)
     - -794.0
     - -8.6 (97 endpoints)
   * - ``lane0_clk`` to ``lane3_clk``
     - 58.9, 125.5, 175.9, 207.8
     - 0
     - 15.1 or more
   * - ``cfg_clk``
     - 1935.2
     - 0
     - 14.8
   * - Gray pointer buses (500 ps bound)
     - 337.3 slack, 139.9 ps worst delay
     - 0
     - not checked

- Die 214.3 x 153.1 um (1.4 to 1), core 210.0 x 148.8 um, 55% of the core used after placement
  against 52% at the start.
- 57,542 cells after synthesis, 11,090 scan flops in 8 chains (3 x 3,187 on ``core_clk``, 364 on
  each lane clock, 75 on ``cfg_clk``), 112 synchronizer stages left as plain flops.

Worst paths
-----------

Every failing setup path starts at the ``staple_ready`` input, which arrives 500 ps after the clock,
and ends at the load enable of the 288 ``out_data`` registers of ``hxe_reconstruct``. The path has
eight stages: the port buffer, two gates of the move condition, three buffers of the enable tree
(fanout 74 and 28) and the two-gate load multiplexer.

.. code-block:: text

   500.0  500.0 v input external delay
    36.3  563.2 v input5559/Y (BUFx2_ASAP7_75t_L)
    ...
   141.8  852.2 v place2798/Y (BUFx2_ASAP7_75t_L)
    96.1  948.3 v _071095_/Y (OA211x2_ASAP7_75t_R)
    21.1  969.4 ^ _071096_/Y (AOI21x1_ASAP7_75t_R)
         -32.8   slack (VIOLATED)

Register to register, ``core_clk`` keeps at least 164 ps: the worst is ``u_gather.head[2]`` to the
write data of replay store 0, through nine stages. On the lanes the worst path is the scan output of
chain 3 (58.9 ps), whose last flop lies at the north-west, far from the pins at the south.

Failures on the way
-------------------

- The flow's own checks stopped the first attempts, as they should: the reset pins had no input
  delay, so the first stages of the reset synchronizers were unconstrained endpoints (FLW-0002), and
  the SI pins of the new scan flops floated until stitching (FLW-0002 again). Each reset pin now has
  its domain's clock with a ``set_max_delay`` bound, and SI takes the flop's own QN until the chains
  are stitched.
- The buffers from ``buffer_ports`` and ``repair_design`` had no supply connection before
  ``global_connect`` (FLW-0003, 2,310 pins).

Not run: timing repair, hold repair, the clock tree and routing.
