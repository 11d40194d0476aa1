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

The runs 100 ppm off lasted 120 frames each. The first build, with the drop threshold at
``fill_w >= 11``, let the fill of a fast lane reach 10. The write side's ``fill_w`` reads exactly 2
above the lane-domain fill, because the read pointer moves twice during the two synchronizer cycles,
so ``fill_w >= 11`` dropped a skip at a lane-domain fill of 9 (core-domain 10). The read side's
``fill_r`` reads exactly 2 below the core-domain fill, so ``fill_r <= 5`` holds at 7 and
``fill_r >= 6`` starts at 8. The specification takes a lag of 2 to 3 on both sides of a single true
fill.

The drop threshold is now ``fill_w >= 10`` (commit ``13e6497``). All 49 drops then came at a
core-domain fill of 9 and all 48 holds at 7.

.. list-table::
   :header-rows: 1

   * - Lane clock
     - Drop threshold
     - Core-domain fill
     - Lane-domain fill
     - ``LANE_FILL``
     - Fill at each correction
   * - nominal
     - 10 or 11
     - 8
     - 7
     - 6
     - none
   * - +100 ppm
     - 11
     - 8 to 10
     - 7 to 9
     - 6 to 8
     - drop at core 10 (lane 9), all 45
   * - +100 ppm
     - 10
     - 8 to 9
     - 7 to 8
     - 6 to 7
     - drop at core 9 (lane 8), all 49
   * - -100 ppm
     - 10 or 11
     - 7 to 8
     - 6 to 7
     - 5 to 6
     - hold at core 7 (lane 6), all 48

``LANE_FILL`` is the core-domain fill less the writes of the last two core cycles. With the new
threshold it lagged by exactly 2 in 1,465,105 of 1,465,397 cycles, by 1 in 194 cycles just after a
dropped skip or a slow lane's phase step, and by 3 in 98 cycles at a fast lane's phase step.

Status
------

``make latency`` passes at commit ``13e6497``: 13 to 15 cycles at a fill of 8 against the limit of
18, and a core-domain fill of 7 to 9 in every run. The latency figures above the fill table come
from the first build. With the new threshold the same ten runs gave the same ranges (13 to 15 at
nominal frequency, 13 to 14 at 100 ppm).
