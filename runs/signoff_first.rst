First whole sign-off run
========================

The first routed database went through ``signoff run signoff/hxe.toml --record`` with every check
and both modes (commit ``57e17a7``, the flow of ``0a60dbf`` with fill as its own stage). The run took
52 minutes on 8 cores beside other work. Its figures are in ``signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL hxe (not signed off): 24 passed; failed: routing, slack, electrical, exceptions;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (100% of lines and branches), mutants (93.3% general, 95%
control), gatesim, size, structure, crossings, equiv, rtl, placement, macros, grid, power, ir, drc,
lvs, corners, parasitics, clocks, sdc, constrained and goals. DRC found no marker beyond the stock
ones (32,095 counted as ``drc_stock_markers``). LVS traced every pin, with the SRAMs as black boxes,
since the kit has no layout for them.

The four failing checks and their causes:

- ``routing``: two M4 spacing markers at 172.28 um, 66.26 and 87.86 um. Each is the lowest data pin
  of an upper corner SRAM, reached by a wire that runs along the top obstruction of the SRAM stacked
  below it with no gap. The router left these two after its fifth round and could not clear them.
  The corner column needs a row gap between its macros.
- ``slack``: setup -1.5 ps at SS on ``staple_data[162]`` (2 endpoints), from the output slot
  select of reconstruction through a NOR2x1 with 170 ps of delay. Hold -4.8 ps at FF on corner SRAM
  address pins (8 endpoints). In shift mode, hold -158 ps at SS on the lane receive inputs (64
  endpoints): the shift constraints gave these ports an input delay of 0 against their lane clock,
  where the PHY launches them 400 ps after it in every mode.
- ``electrical``: 1.78 ns of slew on 117 pins. One tie-low cell drove the output buffers of all 19
  constant ports along the east edge.
- ``exceptions``: 8 exceptions read without a reason. The shift constraints were edited while the run
  was going, and the check read the new file with the old line numbers. Every exception in both
  files has its reason comment right above it.

The flow's own routed timing report (``make route-report``, OpenRCX parasitics) read -15.4 ps of
setup on ``core_clk`` (9 endpoints) and -13.0 ps of hold at FF (20 endpoints), on the same paths.
Its setup figure is 14 ps worse than sign-off's; the cause was not looked into.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - setup WNS, func SS / TT / FF
     - -1.5 / +104.7 / +161.8 ps
     - 0
   * - hold WNS, func SS / TT / FF
     - +10.1 / +0.9 / -4.8 ps
     - 0
   * - setup WNS, shift SS
     - +277.8 ps
     - 0
   * - hold WNS, shift SS / TT / FF
     - -157.8 / -122.5 / -104.8 ps
     - 0
   * - clock latency (core, SS, mean at port registers)
     - 297 ps
     -
   * - clock skew / port skew
     - 45.5 / 21.3 ps
     - 30 ps port skew
   * - power on the workload (TT)
     - 95.8 mW, 58.6 of it the SRAM budgets
     -
   * - static IR drop
     - 2.29% (16.0 mV)
     - 3%
   * - router markers / DRC / LVS
     - 2 / 0 / pass
     - 0 / 0 / pass
   * - utilization, die
     - 57.5%, 215.8 x 154.2 um
     - 52% at the start

With the shift constraints corrected (lane inputs 400 ps after their lane clock, as in functional
mode), ``signoff run --only exceptions,slack,constrained,sdc,clocks`` on the same database left
only the 8 corner SRAM address pins at FF in shift mode (-4.8 ps), the same paths as in functional
mode. Exceptions, constraints, sdc and clocks passed.

An ECO script on the routed database (``flow/eco.tcl``) gives each constant output its own tie cell
and repairs setup and hold with extracted parasitics. Its first run did not route clean
(``eco_first.rst``). The corner SRAM gap needs a new floorplan and a full rebuild.
