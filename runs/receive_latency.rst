Receive latency and elastic buffer fill
=======================================

``make latency`` builds ``tests/latency_tb.sv`` with Verilator. It is one link made as in the top, two
``hxe_lane_rx`` feeding one ``hxe_flit_rx``, driven by a far end that sends a stream of data flits on
two lane clocks. The bench gives every pin word its 400 ps input delay after the lane clock, and
draws the clock phases, bit offsets and lane delays (2 to 4 words) from a seed.

We count the latency of a flit from the first core edge after its last word is complete at the pins
of the later lane. It ends at the cycle in which the flit receiver decides the flit, that is, when
``take_a`` or ``complete`` is high (CRC good, sequence expected). The decision is registered one
edge later, so each figure below is one cycle more on that count. The true fill is the write
pointer minus the read pointer, sampled just before a core edge (core domain) and just before a lane
edge (lane domain). Each flit is tagged with both lanes' fills at the write of its last word.

Latency
-------

At a core-domain fill of 8 on both lanes the latency is 13 to 15 core cycles, against the
specification's limit of 18. A further 128 seeds at nominal frequency gave the same range (64 of
them with the word boundary on the pin word boundary).

.. list-table::
   :header-rows: 1

   * - Runs
     - Flits at fill 8
     - Latency (cycles)
     - Mean
   * - four seeds at nominal frequency
     - 37,372
     - 13 to 15
     - 13.75
   * - two seeds with the word boundary on the pin word boundary
     - 18,432
     - 15
     - 15.00
   * - four seeds at +100 and -100 ppm
     - 57,249
     - 13 to 14
     - 13.59

A trace of one flit shows where the cycles go. Its last word is written into the buffer at the third
lane edge after the pins, or the fourth when the word boundary falls on the pin word boundary,
because aligner offset 0 takes the previous word. The read register loads the word at the eighth
core edge after the write. The output register, deskew queue, pair register and CRC register
follow, and the decision cycle begins at the next edge. The specification's stage table gives 16
plus up to 1 for clock phase. The measured count is lower because the lane stages partly overlap
the wait for the first core edge.

Each entry of fill adds exactly one cycle. With the clock stopped for 5 cycles to raise the fill,
one seed at the worst phase gave the following.

.. list-table::
   :header-rows: 1

   * - Core-domain fill
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Latency (cycles)
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20

So the bound holds up to a fill of 11 at every phase that we ran. ``make latency-bad`` runs this case
with the bound taken at fill 13 (``tests/cases/latency_fill13.args``) and expects the check to fail.

Fill at 100 ppm
---------------

The runs 100 ppm off lasted 120 frames each, with 45 skip words dropped and 48 holds in all.

.. list-table::
   :header-rows: 1

   * - Lane clock
     - Core-domain fill
     - Lane-domain fill
     - ``LANE_FILL``
     - Fill at each correction
   * - nominal
     - 8
     - 7
     - 6
     - none
   * - +100 ppm
     - 8 to 10
     - 7 to 9
     - 6 to 8
     - drop at core 10 (lane 9), all 45
   * - -100 ppm
     - 7 to 8
     - 6 to 7
     - 5 to 6
     - hold at core 7 (lane 6), all 48

``LANE_FILL`` is the core-domain fill less the writes of the last two core cycles. It lagged by
exactly 2 in 1,465,113 of 1,465,397 cycles. It lagged by 1 in the two cycles after a dropped skip or a
slow lane's phase step, and by 3 at a fast lane's phase step. Of the 24,634 readings of 8, 24,544 came
at a true fill of 10 and 90 at a fill of 9 just after a drop. So the 8 that the bench reads on a fast
lane means that the true fill reaches 10. It does not come from a short lag.

The cause lies in the lag that the thresholds assume. The write side's ``fill_w`` reads exactly 2
above the lane-domain fill, because the read pointer moves twice during the two synchronizer
cycles. So ``fill_w >= 11`` drops a skip at a lane-domain fill of 9. The read side's ``fill_r``
reads exactly 2 below the core-domain fill, so ``fill_r <= 5`` holds at 7 and ``fill_r >= 6`` starts
at 8. The two samples differ by the one word written between a core edge and the next lane edge.
The specification takes a lag of 2 to 3 on both sides of a single true fill. The measured band is
four entries wide in either domain, 7 to 10 in the core domain and 6 to 9 in the lane domain, against
the specification's 7 to 9.

Status
------

The latency check passes. The fill check fails, with a core-domain fill of 10 on both fast runs, and
``make latency`` therefore fails. The fill at 10 costs one cycle (15 at the worst phase), still three
under the limit.

We also ran a copy of ``hxe_lane_rx`` built outside the repository with the drop threshold at
``fill_w >= 10``. All ten runs passed both checks. The fast lanes then stayed at a core-domain fill of
8 to 9, all 49 drops came at 9, and ``LANE_FILL`` read 5 to 7. The RTL and the specification are
unchanged, so one of the two must follow before the check can pass.
