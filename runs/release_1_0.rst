Release 1.0
===========

Release 1.0 is commit ``4d31859``. In a clean checkout of it, ``make signoff SIGNOFF_ARGS=--record``
ran the sign-off command and the project's own checks on one build, and ``signoff run
signoff/hxe.toml --release --out build/signoff_release`` followed on the same build.

The build
---------

The routed block is the closure run's (``signoff_closure.rst``): ``make route`` built it from a clean
checkout at ``dab11f5`` in the same folder. No input of the flow up to the routed database changed
between ``dab11f5`` and ``4d31859``, so ``make`` found the routed database, the GDS and the
physical views up to date and built again only what changed: the two Liberty views (their scripts
changed at ``dc55427``). The own checks and the sign-off command then ran on that database.

The same flow ran again from an empty build folder in a clean checkout of ``5758019``, whose flow
inputs are those of ``4d31859``, to compare the layout. Its placement and clock tree databases
came out byte for byte equal to the release's, its global route log equal line for line, and the
extraction of its detailed-routed block (``6_3_route.spef``) equal to the release's but for the date
in its header. Its ECO log equalled the release's (1 slew miss, 29 cells, 54 nets
rerouted), and its final DEF and netlist came out byte for byte equal to the release's. Its GDS
differs only in the dates that GDS records carry: ``strmcmp`` found the layouts equal. So the
release's routed block rebuilds from the committed files from an empty build folder. That run was
stopped at the views, since the sign-off of its database would repeat the release's.

Why the closure run is not the release
--------------------------------------

The closure run's ``--release`` had passed, but the views check, run later on its database, failed:
clock to output in the Liberty models read up to 8.1 ps fast at SS and 10.8 ps at FF on 6 arcs. The
drivers of ``axi_araddr[35]`` and ``[39]`` sit far from their pins (12.9 fF of wire on
``axi_araddr[35]``), and ``write_timing_model`` takes an output's arc from its driver cell's table,
which leaves out most of that wire's delay. The flow now times every output at its pin in a session
of its own at the constraints' 10 fF (``flow/views_ports.tcl``) and sets each output table to that
time at 10 fF, following the driver's slope away from it. The wire added 0.5 to 8.1 ps of delay at
SS and 0.5 to 10.8 ps at FF, and up to 59 and 67 ps of transition at the pin. The first version of
the correction timed the outputs in the model's own session, which made ``write_timing_model`` see
each port net with the 10 fF already in its reduced parasitics, so its tables came out 10 to 27 ps
late before the correction; the measurement was moved to a session of its own.

Three more changes came with the release, none of them an input of the layout:

- ``make macro-report`` times the hand-off views for the paths that rest on the SRAM views.
- The bench stops when a case file cannot be opened. ``$readmemh`` only warned, so the bench run
  from another folder could pass on empty images (``make bench-cases-bad``).
- The model checks allow ten minutes a run. With the flow beside it, ``link_faults`` needed 338 s
  and had failed at five minutes without a verdict.

Verdicts
--------

``make signoff SIGNOFF_ARGS=--record`` printed ``SIGNOFF PASS hxe: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. ``runs/signoff.csv`` came out equal to the
committed file. ``signoff run signoff/hxe.toml --release`` printed ``SIGNOFF PASS hxe: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with ``record 16 of 16 items passed``.

.. code-block:: text

   PASS  bench        20 of 20 items passed
   PASS  coverage     4 of 4 items passed
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: 31868 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS hxe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of the same ``make signoff`` passed, each bad input failing as it must:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result on the release database
   * - ``scan-sim``, ``scan-sim-bad``
     - 8 chains, 3,353 shifts; 2 of 8 broken chains caught
   * - ``xsim``, ``xsim-bad``
     - no unknown control output in the RTL; 10,024 unknown samples caught on the floating request
   * - ``gray-report``, ``clock-report``, ``cell-report``, ``reports-bad``
     - 8 of 8 buses, 7 of 7 clock items at each corner, cell report pass; every planted fault named
   * - ``latency``, ``latency-bad``
     - 13 to 15 cycles at fill 8, 13 to 14 at +100 and -100 ppm; fill 13 caught (20 cycles)
   * - ``views-check``, ``views-check-bad``
     - 1,298 ports, 1,250 clock-to-output arcs within 0.1 ps at SS and FF, 1,122 corridor tracks free;
       all five planted faults named
   * - ``floorcheck``, ``floorcheck-bad``
     - 46 passed, 0 failed; 7 failures on the planted floorplan
   * - ``macro-report``, ``macro-report-bad``
     - ``runs/macro_paths.txt``; a view set without constraints stops the report
   * - ``bench-cases-bad``
     - the bench started without its case files stops on ``tests/cases/schedule.hex``

``make model`` passed in the release checkout at ``4d31859`` (``link_faults`` 333 s, ``link_mixed``
305 s, with the flow running beside it), and ``.ci/run`` passed in a clean clone with an
empty HOME (6 passed, 0 failed).

Figures
-------

The sign-off figures equal the closure run's (``signoff_closure.rst``), since the routed block is
the same, and ``runs/gray_buses.txt``, ``runs/clock_tree.txt`` and ``runs/cell_report.txt`` came out
equal to the files committed from it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup WNS func SS / TT / FF (ps)
     - +27.7 / +140.7 / +202.7, TNS 0
   * - setup WNS shift SS / TT / FF (ps)
     - +284.6 / +395.5 / +423.5, TNS 0
   * - hold WNS SS / TT / FF, both modes (ps)
     - +30.7 / +18.5 / +7.6
   * - worst slew at SS (ps)
     - 317.1 against 320
   * - insertion / skew at SS (ps)
     - core 334.9 / 51.1, lanes 207.8 to 214.5 / 14.0 to 21.8, cfg 115.1 / 5.5
   * - insertion / skew at FF (ps)
     - core 214.5 / 34.3, lanes 121.0 to 124.6 / 5.6 to 9.7, cfg 66.8 / 5.4
   * - core port registers at SS, FF (ps)
     - -20.4 / +18.6, -16.5 / +13.7
   * - Gray bus delay / spread (ps)
     - 86.9 to 138.8 / 36.3 at SS, 44.6 to 70.5 at FF
   * - IR drop
     - 2.22% (15.5 mV)
   * - DRC / LVS / router markers
     - 0 / pass / 0
   * - cells after synthesis / routed, SLVT share
     - 55,699 / 62,359, 8.9%
   * - die, utilization
     - 212.436 x 151.740 um (32,235 um2), 57.6%
   * - power at TT on the workload
     - 94.6 mW, 58.6 mW of it in the macros
   * - link_cycles, coverage
     - 8.0077, 100% lines and branches
   * - mutants
     - 96.7% and 95% with both benches; 90.0% and 80.0% by the design's own bench alone, which binds
       at a release (survivors 17, 19, 20, 93, 98, 104 and 110; the false lock runs catch all but 17
       and 93)
   * - macro paths (``runs/macro_paths.txt``)
     - read +630.7 ps SS, macro input setup +219.4 ps SS, macro input hold +8.2 ps FF

The hand-off views in ``build/hxe/views``: ``hxe.gds`` 91.1 MB, ``hxe.lef`` 3.4 MB, ``hxe.v``
7.6 MB, ``hxe_slow.spef`` and ``hxe_fast.spef`` 105.9 MB each, ``hxe_slow.lib`` and ``hxe_fast.lib``
1.0 MB each, ``hxe_func.sdc`` 0.80 MB and ``hxe_shift.sdc`` 0.61 MB. The views check passed on all
of them.

What is open
------------

- The SRAM views are typical only, so every slack that counts a macro is an estimate.
- Mutants 17 and 93 survive both benches (README, open items).
- The false lock runs are a second bench and do not count at a release.
- Flat timing with the chip has not been run; the block's worst FF hold is +7.6 ps.
- Global route repairs slew before hold repair and legalization, so the ECO still reroutes the block
  (29 cells in this layout).
