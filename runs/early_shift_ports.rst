Early sign-off: port delays in shift mode
=========================================

The first early run, on the database after scan insertion, passed the lock, tap, constrained and
exceptions checks, and failed the constraints check in shift mode only:

.. code-block:: text

   FAIL  sdc          25 of 27 items passed, 83 s
         fail input_delay/shift: axi_arready, axi_rdata[0], axi_rdata[100] and 388 more: no
         [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS); ...

The shift constraints had repeated the functional budgets, but the specification gives port budgets
for the functional mode alone. In shift mode the functional ports are quiet, so they now keep a
clock (for check_setup and the hold check) with zero delay, and a ``set_max_delay`` of one core
period from every functional input and to every functional output stands in for a budget. The scan
ports keep their delays on the clock of their chain in both modes.

The same run showed that holding ``scan_en`` and ``scan_mode`` by case analysis in both modes (0 in
``func``, 1 in ``shift``) passes the constrained check, while the resets stay free in ``func`` and are
held released in ``shift``.

A second run on the placed and stitched design judged the scan ports too, and failed them in both
modes for the same reason (``no [[timing.port]] gives input_ns`` on ``scan_in[0]`` to ``[7]`` and
``output_ns`` on ``scan_out``). They now keep their chain's clock with zero delay and a
``set_max_delay`` of one core period. The third run passed every check that an early run makes:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 232 s
   PASS  exceptions   3 of 3 items passed, 232 s
   PASS  sdc          27 of 27 items passed, 233 s
   SIGNOFF PARTIAL hxe (not signed off): 5 passed; not run: design, bench, ...

It reports ``max_delays_ns=1.5`` as a figure of the exceptions check, although no bound in either
mode is above 1000 ps. We have not found what the figure adds up, and it failed nothing.
