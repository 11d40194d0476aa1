ECO on the routed database: first attempt
=========================================

``flow/eco.tcl`` reads the routed database before fill, extracts parasitics with OpenRCX and reads
them at both corners, then repairs on that database. It ran on a copy of the database of commit
``57e17a7``:

.. code-block:: text

   worst slack max -15.42
   worst slack min -12.95
   [INFO RSZ-0042] Inserted 65 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 3 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 44 instances: 0 up, 0 up match, 0 down, 44 VT
   [INFO RSZ-0046] Found 182 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 187 hold buffers.
   ECO: 253 cells added, 2022 nets rerouted

The repairs themselves went as planned. Legalization moved enough neighbours that 2,022 nets lost
their wires. The incremental global route then ran for about 25 minutes on one thread and printed
nothing, and the detailed route that followed reported markers on the new nets from its first
round:

.. code-block:: text

       Completing 20% with 0 violations.
       Completing 30% with 857748 violations.
       Completing 60% with 1381299 violations.

We stopped it there. The markers sit on the new repair nets (``net6763``, ``net6828``) in short
pieces on M2 and M3, which suggests that those nets reached the detailed router without usable
guides. The next attempt will check the guides of the new nets after the incremental global route,
hold the unchanged cells in place during legalization so that fewer wires are torn up, and take
the ECO's tie cells and hold buffers through one small round first. Until an attempt routes clean,
fill starts from the routed database and ``make eco`` stands apart from ``make route``.
