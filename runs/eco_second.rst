ECO on the routed database: second attempt
==========================================

The first attempt (``eco_first.rst``) stopped in its detailed route with over a million markers.
We ran ``flow/eco.tcl`` again on a copy of the same routed database (commit ``57e17a7``), in two
steps, on four cores beside the main flow.

Locked legalization
-------------------

Unchanged cells are now set LOCKED around ``detailed_placement`` and PLACED again after it, so only
the new and resized cells move. The repairs were the same as before:

.. code-block:: text

   [INFO RSZ-0042] Inserted 65 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0051] Resized 44 instances: 0 up, 0 up match, 0 down, 44 VT
   [INFO RSZ-0032] Inserted 187 hold buffers.
   max displacement           12.5 u
   ECO: 253 cells added, 511 nets rerouted

The incremental global route now finished at once, and 511 nets lost their wires instead of 2,022.
The detailed route still failed in the same way:

.. code-block:: text

       Completing 20% with 0 violations.
       Completing 30% with 925186 violations.
       Completing 100% with 2414619 violations.
   Error: _000004_ 2 pin not visited #guides = 25
   Error: net4971 14 pin not visited #guides = 139

The "pin not visited" errors name nets that the ECO did not touch. In a session of its own, the
detailed router routes every net again from its guide and takes the wires already on the database
as obstructions, so almost every net shorts against its own old wire. The router's incremental mode
works only within the session that routed the block first.

Full detailed route from the guides
-----------------------------------

The script now clears the wires of every signal and clock net after the incremental global route,
and routes all nets again from the guides, with the cells where legalization left them:

.. code-block:: text

   ECO: wires of 65281 nets cleared for detailed routing
   [INFO DRT-0199]   Number of violations = 19131.
   [INFO DRT-0199]   Number of violations = 2119.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0198] Complete detail routing.
   elapsed time = 01:15:30

The two markers left are the M4 spacing markers at the stacked corner SRAMs of that floorplan, the
same two as in the routed database it started from. The floorplan now keeps a gap between those
macros.

Status
------

``make eco`` works as a scripted stage, at the cost of a full detailed route. The script now repairs
slew with a 20% margin. On the routed database of commit ``44dba42`` it left 1 pin over the slew
limit, against 41 before, and timing passed sign-off (``signoff_third.rst``). Fill now starts from
its database, so ``make route`` and ``make signoff`` include it.
