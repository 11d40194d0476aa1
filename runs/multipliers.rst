Multiplier count of the reconstruction
======================================

The reconstruction had 8 multipliers, on the reasoning that 6 would fall behind the halo writes.
That was never run. We ran the whole bench at 6, 7 and 8 by setting ``MULTIPLIERS`` at the design's
instance in a copy of the bench top, with the committed RTL untouched (``make bench
BENCH_MULTIPLIERS=N BENCH_EXTRA=tb/hxe_tb_halo_probe.sv`` at commit ``8371423``). The probe is bound
into the flit receivers and the reconstruction. It counts the links that a flit receiver refuses
because their halo ring is full, and the largest number of links waiting in each halo ring, both
from the first reset on.

Results
-------

Every run passed at every count, and the figures did not move.

.. list-table::
   :header-rows: 1

   * - Multipliers
     - Runs passed
     - ``link_cycles``
     - Halo occupancy, workload
     - Busy-slot refusals
   * - 6
     - 12 of 12
     - 8.00774
     - at most 1 link
     - 4, all in ``stall``
   * - 7
     - 12 of 12
     - 8.00774
     - at most 1 link
     - 4, all in ``stall``
   * - 8
     - 12 of 12
     - 8.00774
     - at most 1 link
     - 4, all in ``stall``

The ``stall`` run holds ``staple_ready`` low until both halo rings are full (256 links each), and
the two refusals on each link there are the specified behaviour of a full ring, at any count. No
other run refused a link or held more than one link in a ring. At 6 the reconstruction takes one
link every 4 cycles, which is the rate at which both links together write the halo, so a ring
drains as fast as it fills.

Decision
--------

We set 6, the smallest count in the accepted range and the nearest to the planned size (commit
``3301cb6``). Flat synthesis then gives 55,521 cells against 59,679 at 8, and the floorplan counts 7,782 um2
of cells against 8,350. The count by unit comes from ``make unit-cells`` at the same commit, which
keeps the hierarchy and so misses the optimization across units (60,345 cells in all).

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells, all copies
   * - reconstruction, with 6 multipliers (6,438) and the halo macros
     - 1
     - 22,031
   * - gather and rounding
     - 1
     - 9,491
   * - flit receive with deskew
     - 2
     - 7,930
   * - lane receive
     - 4
     - 6,649
   * - corner ordering
     - 1
     - 5,313
   * - flit transmit with the replay macros
     - 2
     - 5,298
   * - register port
     - 1
     - 3,346
   * - top level
     - 1
     - 287

Not run: the bench at 9 to 12, which only adds multipliers to a ring that already drains.
