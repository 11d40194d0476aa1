Clock trees: the first two builds
=================================

The first clock tree stage stopped at once in the tree builder:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx4_ASAP7_75t_R.

The dummy loads that balance light leaves have no layout in the tree builder's view of the kit, so
we build without them (``-dont_use_dummy_load``). The second start stopped on a procedure that only
the floorplan stage defines, and the third built trees for all six clocks.

Global routing of that database then spent nine extra rounds removing overflow, and its log showed
why the router was slow:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 11449 terminals.

The scan enable is held constant by case analysis in the functional constraints, so the design
repair of placement never buffered it. The tree stage now releases the case analysis (as it does for
hold repair of the shift paths) and runs ``repair_design``, which put 892 buffers on the scan enable
and the scan mode nets.

With parasitics from global routing the core tree missed the insertion delay target at SS:

.. code-block:: text

   clock         sinks  insertion_max  insertion_min    skew  result
   core_clk       9924          369.1          330.3    38.8  FAIL insertion delay over 350.0 ps

Of the 340 ps or so at a register, 104 ps lay before the first tree buffer. The core clock pin sat at
the west end of the south edge's middle third, 115 um from the root at the centre of the sinks, and the
port's driver had to charge that wire. The latest sinks were the SRAM clock pins, each hung on the
nearest register leaf, which the extra load slowed. Three changes followed, in one rebuild with the
deskew fix of the same session:

- The core clock pin is placed on the M5 track at the middle of the south edge (79 um from the root).
- A BUFx12 buffer at the pin drives the wire up to the root.
- Each SRAM clock pin has a leaf buffer of its own beside the pin, fed from the net above the
  nearest register leaf, so the macro is clocked at the depth of the registers around it.

.. list-table::
   :header-rows: 1

   * - Core clock at SS, late arrivals, placement parasitics
     - First tree (``b444d04`` scripts on the earlier placement)
     - Second tree (pin, port buffer, SRAM leaves)
   * - insertion delay, latest sink
     - 369.1 ps (global route)
     - 333.0 ps
   * - insertion delay, earliest sink
     - 330.3 ps (global route)
     - 285.1 ps
   * - skew
     - 38.8 ps
     - 47.9 ps
   * - core port registers from their mean
     - -12.7 / +10.4 ps
     - -20.2 / +9.9 ps
   * - setup WNS after repair
     - +28.9 ps
     - +59.9 ps
   * - hold buffers inserted after the tree
     - 1,714
     - 1,570

The first column's insertion figures come from the global-route database of the first tree, the
second column's from the tree stage with placement parasitics, so the second column will rise a
little once routed. The lane trees (about 220 ps, skew under 21 ps) and the configuration tree
(about 120 ps) met their targets in both builds.
