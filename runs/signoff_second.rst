Second whole sign-off run
=========================

The RTL faults and layout misses of the first run (``signoff_first.rst``) were fixed, and ``make
signoff SIGNOFF_ARGS=--record`` rebuilt the block from synthesis to GDS and views and ran every check
in both modes, then the project's own checks. The flow and RTL are those of commit ``44dba42`` (RTL
of ``13e6497``). The flow took about 2 hours on 8 threads, sign-off 30 minutes and the own checks
25 minutes. Its figures are in ``signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL hxe (not signed off): 25 passed; failed: routing, slack; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

What changed since the first run
--------------------------------

- RTL: the core starts a register access only once it sees ``cfg_rst_n`` released, and the
  elastic buffer drops a skip word at ``fill_w >= 10`` instead of 11.
- Floorplan: the three corner SRAMs stand 2.16 um apart.
- Placement: every tie cell has one load (``repair_tie_fanout`` after port buffering).
- Clock tree: core port registers more than 12 ps ahead of the mean arrival get a clock buffer per
  leaf. Six leaves got one, with 14 registers behind them:

  .. code-block:: text

     Port registers: 1266, mean arrival 317.2 ps, early pins on 6 leaves

- Global route: setup and hold margins of 15 ps instead of 5. Hold repair inserted 3,284 buffers
  (1.3% of the area) and took about 40 minutes.

Results
-------

``routing`` and ``slack`` failed only on their pending rows: every item passed, and the check asks
for the rows of the first run to be removed. Both are removed now.

.. code-block:: text

   fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row ...: remove the row
   fail pending/output_setup/func/SS: nothing fails under the pending row ...: remove the row
   fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row

``electrical`` stays open, on a new cause. The tie cell net is gone, but 41 pins on 8 nets are up to
31 ps over the 320 ps transition limit with extracted wires:

.. code-block:: text

   fail slew/func/SS: 41 pins over; worst _070967_/A1 0.3509 ns (at most 0.32)

Among them are a BUFx2 driving 8 loads spread over 82 x 128 um, two AO21x1 and two placement
buffers on nets of 35 to 85 um, and the ``scan_in[3]`` port, which drives 175 um of wire to its
first repeater. ``repair_design`` at global route judged these nets on estimated wires, and passed
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``57e17a7``)
     - This run (``44dba42``)
     - Limit
   * - setup WNS, func SS / TT / FF (ps)
     - -1.5 / +104.7 / +161.8
     - +14.7 / +134.8 / +199.4
     - 0
   * - hold WNS, func SS / TT / FF (ps)
     - +10.1 / +0.9 / -4.8
     - +31.8 / +16.4 / +3.4
     - 0
   * - setup WNS, shift SS / TT / FF (ps)
     - +277.8 / +398.1 / +424.7
     - +266.5 / +386.3 / +417.6
     - 0
   * - hold WNS, shift SS / TT / FF (ps)
     - -157.8 / -122.5 / -104.8
     - +31.8 / +16.4 / +3.4
     - 0
   * - TNS, every mode and corner (ps)
     - -2.4 (func SS)
     - 0
     - 0
   * - router markers / DRC / LVS
     - 2 / 0 / pass
     - 0 / 0 / pass
     - 0 / 0 / pass
   * - pins over the slew limit
     - 117 (one tie cell, 1.78 ns)
     - 41 (8 nets, 0.351 ns)
     - 0
   * - static IR drop
     - 2.29%
     - 2.22% (15.6 mV)
     - 3%
   * - power on the workload (TT)
     - 95.8 mW
     - 96.0 mW, 58.6 of it the SRAM budgets
     -
   * - clock latency / skew / port skew (ps)
     - 297 / 45.5 / 21.3
     - 290 / 39.0 / 20.4
     - 30 port skew
   * - cells after synthesis / in the routed block
     - 59,786 / 64,234 placed
     - 59,679 / 66,635
     -
   * - utilization, routed
     - 57.5%
     - 58.1%
     - 52% at the start
   * - mutants caught, general / control
     - 93.3% / 95%
     - 96.7% / 95%
     - 85% / 70%

DRC counted 31,741 markers in the 17 rules that stock blocks break too, and none elsewhere. The
highest drop is 15.6 mV at the lower corner SRAM. The worst hold path at FF runs from
``u_flit_rx1.link_data[82]`` to a halo SRAM data input, and the worst setup path at SS ends at
``u_gather.round_saturated``.

The project's own checks all passed on this database: scan shift through all 8 chains (3,413
shifts), the four-state RTL simulation, the Gray bus report (delay 92.9 to 151.9 ps, spread at most
46.0 ps at SS), the clock report (core port registers -22.1 / +15.3 ps from their mean at SS,
-17.1 / +15.5 at FF), the cell report (SLVT 10.4% of cells, 88.6% of the M7 tracks free), the
receive latency and fill (13 to 15 cycles at a fill of 8, fill 7 to 9 at both ends), the views and
the floorplan check, each with its bad input failing as it should.

The mutant that retakes the request fields while a request waits (number 27 in the first run, 26
in this one) is caught by the new check in the ``core_reset`` run. Mutant 17 (a lane storage clock gate clocked on the falling
edge) survives, since the bench runs without cell delays. Mutant 93 (link 1's odd deskew queue
never drops while searching) survives too. Its changed state, a search with a word that is not a
frame start at the head of the odd queue, needs the two lanes to disagree on frame starts while
both keep running. The lane receiver drops lock on any lost or repeated word before that reaches
the deskew, and a side-by-side simulation of the deskew alone over 10 million cycles of lane drift
and stops saw no difference (a scratch run, not kept in the repository). No bench test for it has been found.

Next
----

``flow/eco.tcl`` now repairs slew with a 20% margin on the routed database, then routes every net
again from its guides (``eco_second.rst``). Its run on this database is recorded in
``signoff_third.rst``.
