Sign-off with the ECO
=====================

After the second whole sign-off (``signoff_second.rst``), fill was made to start from the ECO
database, and ``make signoff SIGNOFF_ARGS=--record`` ran again at commit ``0c3bd08``. The flow up to
detailed routing was that of the second run, since none of its inputs had changed. The ECO
(``flow/eco.tcl``) read the routed database, extracted it with OpenRCX and repaired on those wires:

.. code-block:: text

   worst slack max 14.69
   worst slack min 3.44
   [INFO RSZ-0034] Found 63 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 61 buffers in 59 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 12 hold buffers.
   ECO: wires of 67851 nets cleared for detailed routing

The OpenRCX slack before repair equalled sign-off's figures of the second run (+14.7 and +3.4 ps).
The detailed route from the guides reached 0 markers in about 40 minutes on 8 threads.

.. code-block:: text

   SIGNOFF OPEN hxe (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Only one pin remains over the slew limit, in both modes at SS:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _068998_/A 0.3274 ns (at most 0.32)

Its net is driven by one BUFx2 (SLVT) with 8 loads spread over 82 x 128 um. The ECO's
``repair_design`` left this net as it was, although it read 0.338 ns there in the second run. The
next repair has to buffer this net by name, or ``repair_design`` at global route needs a slew margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``44dba42``)
     - With the ECO (``0c3bd08``)
     - Limit
   * - setup WNS, func SS / TT / FF (ps)
     - +14.7 / +134.8 / +199.4
     - +26.1 / +142.7 / +205.0
     - 0
   * - hold WNS, func SS / TT / FF (ps)
     - +31.8 / +16.4 / +3.4
     - +31.4 / +16.3 / +6.6
     - 0
   * - setup WNS, shift SS / TT / FF (ps)
     - +266.5 / +386.3 / +417.6
     - +273.6 / +389.2 / +419.5
     - 0
   * - hold WNS, shift SS / TT / FF (ps)
     - +31.8 / +16.4 / +3.4
     - +31.4 / +16.3 / +6.6
     - 0
   * - pins over the slew limit
     - 41 (8 nets, 0.351 ns)
     - 1 (0.327 ns)
     - 0
   * - router markers / DRC / LVS
     - 0 / 0 / pass
     - 0 / 0 / pass
     - 0 / 0 / pass
   * - static IR drop
     - 2.22%
     - 2.22% (15.6 mV)
     - 3%
   * - clock latency / skew / port skew (ps)
     - 290 / 39.0 / 20.4
     - 289 / 38.1 / 19.7
     - 30 port skew
   * - cells in the routed block / SLVT share
     - 66,635 / 10.4%
     - 66,708 / 10.4%
     - 35% SLVT

TNS is 0 in every mode and corner. DRC counted 32,042 markers in the 17 rules that stock blocks
break too, and none elsewhere. Bench, coverage (100% of lines and branches) and mutants (96.7% and
95%, the same two survivors) passed as in the second run.

On the ECO database we ran the project's own checks that read the layout: scan shift through all 8
chains (3,413 shifts), the Gray bus report (delay 93.1 to 147.9 ps, spread at most 42.3 ps with
clock arrivals, at SS), the clock report (core 332.0 ps and 44.5 ps of skew, port registers -21.0 /
+14.9 ps from their mean at SS and -16.2 / +14.8 ps at FF), the cell report (88.8% of the M7 tracks
free), the views check, the report checks' bad inputs and the four-state RTL simulation. All passed.
The receive latency and the floorplan check read only the RTL and the placed database, which did not
change, and passed in the second run; the make that started them had not finished them when this
record was written.
