Placement: the staple_ready path
================================

With the flit units complete, the full RTL placed with 152 failing ``core_clk`` endpoints at SS, all
of them ending on the 288 output data registers of the reconstruction:

.. code-block:: text

   Startpoint: staple_ready (input port clocked by core_clk)
   Endpoint: u_reconstruct.out_data[256]
   ...
                                -87.8   slack (VIOLATED)

``staple_ready`` arrives 500 ps into the cycle from the staple engine, and the output register loaded
when it was empty or being emptied, so the ready input drove a load enable with a fanout of 288
through a buffer tree. We split the output register into two slots with registered full flags. A
slot now loads whenever it is empty, and ``staple_ready`` only clears a full flag and moves the read
slot. The cost is 288 flops and a 2-to-1 multiplexer in front of the ``staple_data`` pins, which have
500 ps of output budget. All twelve bench runs still pass.

.. list-table::
   :header-rows: 1

   * - Figure, SS with OCV and uncertainty, estimated wires, ideal clocks
     - Before (commit ``8dc0a9e``)
     - After (commit ``480f177``)
   * - ``core_clk`` setup WNS
     - -87.8 ps
     - +29.9 ps
   * - ``core_clk`` setup TNS
     - -8,341 ps (152 endpoints)
     - 0
   * - worst lane clock setup WNS
     - +359.3 ps
     - +353.8 ps
   * - ``core_clk`` hold WNS at FF, before hold repair
     - not recorded
     - -7.5 ps (131 endpoints)
   * - cells after synthesis
     - 57,719
     - 59,661
   * - die
     - 214.3 x 153.1 um
     - 215.8 x 154.2 um

The worst ``core_clk`` setup path is now the reset-gated ``corner_valid`` output (29.9 ps). Hold at
FF is not repaired yet, since hold repair belongs after the clock tree. The SRAM timing views are
typical only, so paths through a macro are estimates.
