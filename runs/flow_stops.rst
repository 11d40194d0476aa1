Flow stops on bad constraints, macros and supplies
==================================================

The flow through placement stops with an error, not a warning, on each of four faults. Each was
seen once on the full design.

.. list-table::
   :header-rows: 1

   * - Fault
     - How it was made
     - What stopped the flow
   * - constraint that matches nothing
     - the request synchronizer misnamed in a copy of the functional constraints
     - ``[ERROR FLW-0001] ... instance 'u_cfg.u_request_synchronizer.stage1*' not found.``
   * - unconstrained endpoint
     - reset pins without a clock, and scan inputs left floating before stitching
     - ``[ERROR FLW-0002] constraints leave paths open``, with the endpoints listed in the report
   * - illegal macro
     - pin channels widened to 40 um in a copy of the floorplan script
     - ``[ERROR MPL-0034] Cannot place u_flit_tx0.u_replay_store.u_macro ... outside of the core``
   * - unconnected supply
     - port and repair buffers before ``global_connect``
     - ``[ERROR FLW-0003] 2310 supply pins unconnected``

The floorplan's own macro check (FLW-0012 to FLW-0015: core, grid, orientation, overlap) was not
reached in the macro case, because ``place_macro`` refuses a location outside the core first.

The floorplan check fails as it should on the placed design with one halo macro turned to face west,
``lane0_clk`` moved to the east edge and one scan flop cut from its chain (``make floorcheck-bad``,
input in ``tests/cases/floorplan_bad.tcl``): 40 items passed and 7 failed, among them the macro's
orientation, its column, the pin side and chain 1.
