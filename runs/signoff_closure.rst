Closure run
===========

The first whole pass left one pin 7.4 ps over the slew limit (``signoff_third.rst``). This run
rebuilt the block from a clean checkout with six multipliers, the false lock recovery and the flow
changes below. The flow ran to the routed database at commit ``dab11f5`` (``make route``). The later
commits up to ``2f71382`` change only the bench, its sign-off entries and documents, none of them an
input of the flow, so ``make signoff SIGNOFF_ARGS=--record`` at ``2f71382`` found the layout up to
date and built the GDS, the views and every check from it. ``signoff run signoff/hxe.toml --release``
ran on the same build.

Slew at its cause
-----------------

The pin over the limit was ``_068998_/A`` on ``scan_mode``. One BUFx2 at the south pin drove the
reset synchronizers of lanes 1 and 3 at the west edge and the core-side ones 82 um east and 128 um
north of it. Both test ports are constants under each mode's case analysis, and port buffering and
``repair_design`` pass over constant nets. The ECO's ``repair_design`` reads no SPEF (EST-0027) and
with wire load models saw 4 violations on that database against 41 on its extraction, and never
this net.

.. code-block:: text

   _068998_/A                            320.00  327.40   -7.40 (VIOLATED)     extraction of 6_final
   _068998_/A                            320.00  372.74  -52.74 (VIOLATED)     placement estimate
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 4 slew violations.

The flow now lifts the case analysis on ``scan_mode`` and ``scan_en`` for port buffering and for
each ``repair_design`` (placement, tree, global route) and restores it before timing repair.
Global route repairs with a 10% slew margin. The ECO is judged on the extraction of the routed
block and stands aside when nothing misses. When it repairs, it does so on placement estimates,
which read the long nets pessimistically.

In this run the routed block came out with one slew miss on the extraction, and the ECO added 29
cells and routed every net again (0 markers after 20 rounds, 37 minutes on 8 threads). An
exploratory run of the same flow on the RTL of ``3301cb6`` showed why the global route stage alone
is not enough: a repair buffer from placement drove 37 loads over 62 x 41 um at 363 ps once routed.
Hold repair at global route inserts about 3,300 buffers after ``repair_design`` and legalization
then moves cells, so the net grew after it was judged. The ECO cleared it. We left the order of the
global route stage as it is for this release.

Figures
-------

``make signoff SIGNOFF_ARGS=--record`` printed ``SIGNOFF PASS hxe: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. A first attempt at ``2f71382`` ended only on the
stale pending slew row (``nothing fails under the pending row hxe:electrical:slew/*: remove the
row``), so the row was removed at ``4180f5f`` and the command ran again on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``0c3bd08``)
     - Closure (``4180f5f``)
   * - setup WNS func SS / TT / FF (ps)
     - +26.1 / +142.7 / +205.0
     - +27.7 / +140.7 / +202.7
   * - setup WNS shift SS / TT / FF (ps)
     - +273.6 / +389.2 / +419.5
     - +284.6 / +395.5 / +423.5
   * - hold WNS SS / TT / FF, both modes (ps)
     - +31.4 / +16.3 / +6.6
     - +30.7 / +18.5 / +7.6
   * - TNS
     - 0
     - 0
   * - worst slew at SS (ps)
     - 327.4 (1 pin over)
     - 317.1
   * - core insertion / skew at SS (ps)
     - 332.0 / 44.5
     - 334.9 / 51.1
   * - core port registers at SS, FF (ps)
     - -21.0 / +14.9, -16.2 / +14.8
     - -20.4 / +18.6, -16.5 / +13.7
   * - Gray bus delay / spread at SS (ps)
     - 93.1 to 147.9 / 42.3
     - 86.9 to 138.8 / 36.3
   * - IR drop
     - 2.22%
     - 2.22% (15.5 mV)
   * - DRC / LVS / router markers
     - 0 / pass / 0
     - 0 / pass / 0 (31,868 markers in the 17 stock rules, not judged)
   * - cells after synthesis / routed
     - 59,679 / 66,708
     - 55,699 / 62,359
   * - SLVT share
     - 10.4%
     - 8.9%
   * - die
     - 215.838 x 154.170 um
     - 212.436 x 151.740 um (32,235 um2)
   * - power at TT on the workload
     - 96.0 mW
     - 94.6 mW
   * - mutants / coverage
     - 96.7%, 95% / 100%, 100%
     - 96.7%, 95% / 100%, 100%

The flow stages of the closure run: global route 0 overflow, setup +17.4 ps and hold +9.8 ps on
estimated wires after 3,371 hold buffers; detailed route 0 markers; ECO decision ``1 slew and
capacitance misses, setup 22.3 ps, hold 3.3 ps``, 29 cells added, 0 markers after routing again.
The own checks of the same ``make signoff`` (scan shift, four-state, Gray bus, clock and cell
reports with their bad inputs, latency, views and floorplan checks) ran beside the command. The
receive latency of ``dab11f5``'s RTL, measured by ``make latency`` before the run, is 13 to 15
cycles at a fill of 8 with fill 7 to 9 at +100 and -100 ppm.


Other findings of the run
-------------------------

- The M7 corridors of the first pass held 1,120 of 3,372 tracks, 4 short of a third. Corridors are
  now 33 tracks wide, 1,122 of 3,320 tracks on this die, and the floorplan check counts tracks.
- The Liberty models gave clock to output up to 17 ps fast at 10 fF, since the model writer starts
  each output table at the port net's own capacitance. The flow moves the tables, and the views
  check holds every port arc to the block's own timing within 5 ps.
- The Gray bus and clock reports read 178 unannotated drivers from the hand-off SPEF: 128 unread
  ``axi_rdata`` bits, ``axi_rid[3:1]``, ``axi_rlast`` and 46 unused replay macro outputs, none with
  a wire. The reports now stop on an unannotated driver that has a wire (``make spef-report-bad``).
- The four-state simulation of the synthesized netlist shows unknown ``staple_data`` bits in every
  transfer. They come from bit 33 of four ``accumulator_sum`` flops, which have no reset. In phase 0
  the RTL masks them, and synthesis made that mask an AO21 whose inputs are a signal and its
  complement, which the cell models evaluate as unknown. With those flops deposited as zeros, ones
  or random values, the output is known and equal to the RTL's. It is a model effect, and the
  diagnostic stays out of the own checks.

What failed or was not run
--------------------------

- In that ``make signoff``, the own check ``reports-bad`` failed. The new count of unannotated
  drivers also read the list of partially unannotated drivers, which the planted bad databases
  have, and stopped with ``FLW-0068 parasitic annotation lists 266 of 258 unannotated drivers``
  before the planted faults could be judged. The parser now reads only the first list, and ``gray-report-bad`` and ``clock-report-bad`` passed
  on the same database with it. The SPEF bad case itself passed (``FLW-0069`` on the missing Gray net). The reports on the good database
  passed: scan shift (8 chains, 3,353 shifts), four-state simulation, Gray buses, clock trees and
  cells.
- The latency, views and floorplan own checks of that run were still running when this record
  was written. Latency comes from ``make latency`` on the same RTL, the views check from
  ``make views-check`` at ``11f2235`` on the first pass's database, and the floorplan check from
  CI at ``2f71382`` on its own placement.
- ``signoff run signoff/hxe.toml --release`` ran beside the recorded run on the same build with its
  own output folder and printed ``SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``.
- The views check, run afterwards on this database at ``5758019``, failed: clock to output in the
  Liberty models read up to 8.1 ps fast at SS and 10.8 ps at FF on 6 arcs (``axi_araddr[35]`` and
  ``[39]``), whose drivers sit far from their pins. So this run is not release 1.0. The views were
  corrected and release 1.0 was made on the same routed block (``release_1_0.rst``).
