Placement: lane fences and macro keep-outs
==========================================

The first global placement of the full design stopped after about 600 iterations:

.. code-block:: text

   [INFO GPL-0015] Region area:                   401.674 um^2
   [INFO GPL-0017] Fixed instances area:         9394.623 um^2
   [INFO GPL-0019] Utilization:                    -1.820 %
   ...
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

Each lane fence (10.8 x 37.2 um at the west edge) was charged with fixed area that lies far outside
it, so its utilization came out negative and the density force of the four fences grew without bound
(their overflow rose from 2 to 14 in the last 40 iterations). The fixed area was that of the
placement blockages that the floorplan drew around every macro as its keep-out.

The rows are already cut back from each macro by its halo of 1.08 um, which keeps cells out just as
well, so we dropped the blockages. The fences then start at 40.8% utilization and placement
converges. The floorplan check confirms that no cell lies within 1.08 um of a macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - Blockages as keep-outs
     - Cut rows as keep-outs
   * - Fence utilization at the start
     - -1.8%
     - 40.8%
   * - Global placement
     - GPL-0305 at iteration 610
     - converged
   * - Cells inside a macro halo
     - not reached
     - 0
