Release 1.2.1
=============

Release 1.2.1 is the first metal-only revision of the 1.2 base layers. It adds ERRORS bit 7,
START_IGNORED, which a START sets when it is ignored because a link is busy, and REVISION reads
0x00000102. The change is ``eco/revision_1_2_1.patch`` on a copy of the sources, mapped onto spare
cells of the signed-off 1.2 layout by the hand-written edit list ``eco/revision_1_2_1.tcl``, with no
cell added, removed, moved or resized and only the 26 changed nets routed again. Release 1.2.1 is
signed off: in its release run, a clean clone of ``aab1ea3`` on the released 1.2 database, ``signoff
run signoff/hxe_revision_1_2_1.toml --record`` gave SIGNOFF PASS (29 checks passed) and ``--release``
SIGNOFF PASS (30 passed). The revision's own checks passed on its database, two of them on a second
run: the receive latency, whose build was killed for lack of memory in the first (``c++: fatal error:
Killed signal terminated program cc1plus``), and the spare report, with the fix below.

The specification has the function (Register port) and the procedure (Metal-only ECO procedure), the
interface specification the register (ERRORS, Revisions, Where requests meet), and the review table
Q1 to Q8.

Base of record
--------------

The start is the database that made the 1.2 hand-off GDS. It still exists: the release 1.2 build,
whose ``6_final.gds`` is byte for byte the hand-off ``hxe.gds``. Its checksums (SHA-256):

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.2 base
     - Release 1.2.1
   * - GDS (``6_final.gds``, ``final.gds``, each equal to the views' ``hxe.gds``)
     - ``b084cd667ec4036a556b3cdaaee45dbe334ac3d27d3633487f286960e1c037b0``
     - ``2443f2cdb40c39c9553c65d14f76b8d331e98dedf1b868f6e0981ee5c2175a1d``
   * - DEF (``6_final.def``, ``final.def``)
     - ``f3ba6a7a590282589debf512d449b86ed19a34622e97648ad2143a50a812deea``
     - ``9290148e5dd790405397cc78302b5236d9e765d495e51c0c1a4d88ae13430fae``
   * - netlist (views ``hxe.v``)
     - ``7ba68e6a1d168f81dc2f16432d14b243fec4e8d7b3a0ad3d91c85cfdddc523b8``
     - ``2f3288c6a8989de8141a36254e392867d09ceca3768fcb93c00266cc1a1d03d8``
   * - database (``6_final.odb``, ``final.odb``)
     - ``d5bc5972e23603ceebbd68e27e1be59e49d378a6d1980134e8f183eb0912f7f7``
     - ``4c96d18c265456b434af727594c412f8246f37a22f17c49bf192121bfc1c2280``

The 1.2 release run had been stitched from four clones at four commits (Release 1.2, The build). So 1.2
was also rebuilt in one run: ``make signoff`` in one clean clone of ``a669e16`` with an empty build
folder, from 20:54 UTC, with no pull during the run. Every stage database up to global route's before
its hold repair came out byte for byte equal to the release build's. Later databases differ in bytes,
but their layouts do not: global route's DEF and guides and detailed routing's DEF are equal, and the
final DEF and netlist are byte for byte those of the release build. The GDS differs only in the dates
that each structure carries (``scripts/gds_compare.py``: 9,154,564 records, 0 different apart from the
154 dated ones). The frozen comparison of the rebuild's database with the released DEF
(``signoff/hxe_base_1_2.toml``, ``base_1_2_comparison.txt``) passed all 25 items (netlist, placement,
base layers, pins, pin order, outline, ports, clock tree, and the wires of every layer M1 to M9 with
their vias) with no cell added, removed, resized or moved and no net rerouted. The rebuild is the same
layout, and the released database stays the start. In the rebuild's clean clone ``make signoff`` passed
28 checks of the main configuration and failed only the record, because the run-record file at
``a669e16`` still held the 1.1 figures (the 1.2 rows landed afterwards with the release record): cell
area 8,731.9 against 9,602.5 recorded, power 85.63 against 94.93 mW, and the synthesized cells and wire
length. At ``aab1ea3``, whose run-record file holds the 1.2 rows, ``signoff run signoff/hxe.toml`` on
the released database gave SIGNOFF PASS (29 passed), so the main configuration still signs off the 1.2
base. Every own check of the rebuild's run passed.

Function and testbench
----------------------

The RTL change is one register and its read. ``start_ignored`` takes the same ``link_busy`` sample
as the start itself, so every START gives exactly one of an exchange start or the bit. The patched
bench checks bits 31:8 of ERRORS as unused and REVISION as 0x00000102, and adds two runs, which the
revision's configuration lists beside the false lock runs:

- ``+test=start_ignored +seed=25``: a START while 117 reads are outstanding sets the bit, a core reset
  of minimum length in mid-exchange clears it with an ERRORS read made in the first cycle after the
  reset, and the first START after it is taken. A START on idle links starts the exchange with the
  bit clear. Link 0 busy alone, link 1 alone and both (told apart by STATUS bits 16:15 before the
  write) each set the bit and start no read. A write of 0, and of 1 to every other bit, leaves it set
  through reads and two taken STARTs, and a write of 1 clears it. A configuration reset alone keeps
  it, with the first access after that reset, and START and the clear work afterwards.
- ``+test=start_sweep +seed=26``: the lanes run at the core frequency, the far end releases link 0's
  last acknowledgement in a chosen flit slot and START follows a chosen number of core cycles later.
  Of 14 steps, 6 set the bit and 8 started the exchange, none gave both or neither, and the switch
  lay on the offset from which STATUS reads the link idle. Around the last R beat, with the
  acknowledgement held, all 15 steps set the bit and started no read. The last read cannot end the
  busy state, since a link stays in the transmit window from its read until it is acknowledged.

Both runs fail on the 1.2 RTL on checks of their own, for example ``START while link 0 alone is
busy: ERRORS 00000000, bit 7 not set by a START while STATUS bits 16:15 were 01`` and ``START 14
cycles after the release: no exchange started and ERRORS 00000000 has bit 7 clear``. A START on idle
links cannot differ on 1.2 and shares its run with the set checks. On the 1.2.1 RTL the two runs took
0.5 and 1.0 s, and all 16 bench runs together 12.1 s.

The sign-off draw of mutants on the revision's RTL (30 general, 20 control) holds no mutant of the
new lines, so six mutations of them were run by hand against the two new runs: the clear lost, the
set without the busy term, link 0's busy lost, the reset lost, the bit missing from the read
multiplexer, and the clear taken from bit 6. Each failed both runs. These hand runs are not part of
the project's make targets.

Writing the core reset case showed that a ``TX_COUNT`` raised after an exchange has finished makes
the transmit side read and send the added links with no START (118 and 98 reads), which then keeps
the links busy. The interface now states this, and the transmit side waits for a base-layer release
(review Q7).

Edit list
---------

The cone comparison stops on an added register, so the list is written by hand. Each line moves one
pin of an existing cell, and the spares come from the groups nearest the ERRORS flops (configuration
groups 01 and 02) and the read multiplexer's flop ``u_cfg.response_data[7]`` at (91.53, 122.85) um
(flit receive group 04).

.. list-table::
   :header-rows: 1

   * - Cell
     - Group
     - Place (um)
     - Function
   * - ``spare_cfg_01_ff``
     - cfg 01
     - 71.550, 95.310
     - START_IGNORED, QN the inverted bit, on ``clknet_leaf_108_core_clk_regs`` of the ungated root and
       on its chain
   * - ``spare_cfg_01_inv_0``
     - cfg 01
     - 68.958, 95.310
     - link 0 idle, from ``_27549_`` (link 0 busy)
   * - ``spare_cfg_01_nand2_0``
     - cfg 01
     - 67.878, 95.310
     - either link busy, with ``net2637`` (link 1 idle)
   * - ``spare_cfg_01_ao21``
     - cfg 01
     - 70.146, 95.580
     - D of the flop: set term and busy, or hold
   * - ``spare_cfg_02_inv_0``
     - cfg 02
     - 88.398, 96.660
     - ``access_wdata[7]``, from its buffered QN ``net4148``
   * - ``spare_cfg_02_ao21``
     - cfg 02
     - 89.370, 96.930
     - ERRORS write (``_29016_``) with bit 7, or the inverted bit
   * - ``spare_cfg_02_nor2_0``
     - cfg 02
     - 87.750, 97.200
     - hold term, with the core reset
   * - ``spare_cfg_02_inv_1``
     - cfg 02
     - 88.560, 96.660
     - START write inverted, from ``_42439_``
   * - ``spare_cfg_02_nor2_1``
     - cfg 02
     - 88.074, 97.200
     - set term, with the core reset
   * - ``spare_flit_rx0_04_nor2_0``
     - flit_rx0 04
     - 95.634, 127.170
     - ERRORS read select (``_27743_``, inverted) and the bit
   * - ``spare_flit_rx0_04_ao21``
     - flit_rx0 04
     - 97.254, 126.630
     - OR of that into bit 7 of the read multiplexer (``_60736_`` pin B2), both AND inputs on one net

The core reset comes from the root of its buffer tree (``_48757_``, 2 loads). The two REVISION bits
move between their tie cells as in the earlier trial. The 26 changed nets are the 4 revision tie
nets, the 3 spare tie nets, 10 new spare outputs and 9 nets that gain or lose a load.

Routing
-------

The first route of the list ended with no marker from the router and a clean comparison with the
start, but sign-off's routing check failed on the revision:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 783 s
           fail rules/Corner_Spacing/M2: 1 ... net3027 and net3444 at 96.293 107.901 um
           fail rules/Corner_Spacing/M3: 6 ... _00416_ and net3444 at 90.243 102.043 um, _04537_ and
           spare_cfg_01_ff_qn at 95.787 112.843 um, _27370_ and _42439_ at 86.319 95.214 um and 3 more

Each marker lay between a changed net and a held one. The metal-only route holds every other net as
special wiring, and the router does not check corner spacing against it. A changed net also loses
all its wires, and three markers were on the buffered reset net ``net3444``, whose 42 loads were all
routed again. The M2 marker sat between two pins of one AO21 (``_60198_``), where a keepout round
it also blocked the pin and left a short with the keepout.

So the route now runs in rounds (``flow/eco_metal_rounds.sh``): after the splice the router's checker
reads the window of the changed nets' cells and 3 um round them on the final and on the start database,
and each marker that the start lacks becomes a keepout of one and a half tracks round it on its layer
(``flow/eco_keepouts.py``) for the next route. The reset is taken from the root of its tree. In the
release run the first round left 3 new corner spacing markers in the window, all on M3:

.. code-block:: text

   ECO new marker: Corner Spacing on M3 at 79.902 93.587 (net2637 _27600_)
   ECO new marker: Corner Spacing on M3 at 86.310 95.213 (_27370_ _42439_)
   ECO new marker: Corner Spacing on M3 at 95.778 112.843 (_04537_ spare_cfg_01_ff_qn)
   ECO keepouts: 3 added for 3 new markers
   ECO keepouts: 0 added for 0 new markers
   ECO route: round 2 left no new marker in the window
   ECO cells: 163970 at start, 163970 final, 0 added, 0 removed, 0 moved, 0 resized, 0 otherwise changed
   ECO nets: 26 changed, 26 carry the routed wiring, 16 with new wires, 0 removed
   ECO comparison: PASS

The router left no marker in either round, and sign-off's routing check then passed (0 violations,
0 opens and shorts over 53,452 nets). The DEF and netlist of the revision came out byte for byte
the same in the release run and in the earlier build of the same edit list.

.. image:: revision_1_2_1_region.png

The picture (``make eco-picture``, ``eco/region_picture.py``) shows the window of the change: the
used spares in magenta, the cells whose pins moved or were tapped in brown, unused spares in pale
yellow and the new wiring by layer, drawn four times as wide as it is.

Timing of the new paths
-----------------------

``make eco-paths`` on the revision database, with the flow's timing setup and the revision's SPEF
(ps, functional mode, 30 ps setup and 8 ps hold uncertainty):

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
     - Worst startpoints (setup at SS, hold at FF)
   * - START write and core reset into the flop
     - +506.6
     - +164.8
     - +738.2
     - +78.0
     - ``u_cfg.access_wdata[0]``, ``u_core_reset_sync.stage2``
   * - link busy into the flop
     - +433.4
     - +209.5
     - +692.8
     - +100.4
     - ``u_gather.outstanding[10]``, ``u_flit_tx0.unacked[0]``
   * - hold, clear and core reset into the flop
     - +470.8
     - +161.8
     - +719.8
     - +75.2
     - ``u_cfg.access_address[5]``, ``u_core_reset_sync.stage2``
   * - the flop through the read multiplexer to ``u_cfg.response_data[7]``
     - +665.9
     - +197.9
     - +812.7
     - +96.5
     - ``spare_cfg_01_ff``, ``spare_cfg_01_ff``

The busy path, through the AND5 and OR5 window compares of both transmitters, is the longest, with
433 ps of room. Before the reset was moved to the root of its tree the reset path into the flop had
127 ps at SS. The block's worst setup (+33.2 ps at ``staple_data[130]``) and hold (+3.8 ps at FF from
``axi_rdata[342]``) are those of 1.2. These figures come from the flow's timing setup, which agrees
with sign-off within 0.001 ps on register to register paths (section on input port hold below).

Sign-off and own checks
-----------------------

The release run (a clean clone of ``aab1ea3`` from 23:28 UTC, with the released 1.2 build copied in
as its ``build/hxe``, the metal-only route, GDS and views made there):

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/hxe_revision_1_2_1.toml -j 8 --record``
     - SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record (no row
       before this run)
   * - ``signoff run signoff/hxe_revision_1_2_1.toml --release``
     - SIGNOFF PASS, 30 passed, the record among them; not applicable: antenna, rebuilt, levels,
       faults
   * - ``make eco-own-checks``
     - passed: scan shift through the 8 chains (SCAN PASS, 3,392 shifts) and its broken chains caught,
       the four-state simulations of the patched RTL and of the hand-off netlist (0 unknowns) and the
       RTL bad case, Gray bus, clock and cell reports with their bad cases, views and abstract checks
       with their bad cases, macro report (SRAM input hold +10.7 ps at FF) and its bad case, hold
       buffer report (1,440), spare report bad case. Failed in that run: the latency build (killed for
       lack of memory, then run again in the same clone: LATENCY PASS, 13 to 15 cycles at a fill of 8
       in 10 runs) and the spare report (its rule, fixed in ``106122e``, then PASS on the same
       database)
   * - ``make eco-power-report``
     - 85.63 mW: clock network 9.10, registers 10.82, logic 7.03, hold buffers 0.08, macros 58.60
   * - ``signoff run signoff/hxe.toml`` on the released 1.2 database at ``aab1ea3``
     - SIGNOFF PASS, 29 passed, the record among them; not applicable: frozen, antenna, rebuilt,
       levels, faults

Lines of the revision's sign-off: bench 20 of 20 runs, coverage 100% of 1,068 lines and 476
branches, mutants 30 of 30 and 19 of 20 (mutant 93 of the deskew survives as in 1.2), gate-level runs
24 of 24, equivalence with the patched copy's synthesis and the RTL check passed, frozen 6 of 6
items with 0 cells added, removed, resized or moved and 26 nets rerouted, routing 0 violations over
53,452 nets, DRC and LVS passed, IR drop 2.18%. The first two sign-offs of the revision, in the
working build, failed on the routing check (above) and on ``cells_added`` of 1: the edit list had
used a spare tie-high whose output had no net, and sign-off's netlist holds only connected
instances, so the cell counted as added. The OR now takes both AND inputs of its AO21 from one net.

At ``aab1ea3`` the spare report failed on the used flop alone: ``spare_cfg_01_ff: not in a chain
(SI chain, QN logic)``. Its rule took a QN with any load beside the next SI as off the chain, which
holds for a free spare but not for a used one. With the report of ``106122e`` it passed on the
release run's database (``spares_1_2_1.txt``): 11 gates and 1 flop used, 1,808 spares left, 6 of 7
flops in the configuration region, REVISION read 0x0102.

Release 1.2 against release 1.2.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
     - Source
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - sign-off (frozen)
   * - nets rerouted
     -
     - 26
     - sign-off (frozen)
   * - power on the workload at TT
     - 85.63 mW
     - 85.63 mW
     - sign-off
   * - cell area
     - 8,731.9 um2
     - 8,731.9 um2
     - sign-off
   * - setup at SS (func, shift)
     - +33.2, +298.4 ps
     - +33.2, +298.4 ps
     - sign-off
   * - hold at SS and FF
     - +23.4, +3.8 ps
     - +23.4, +3.8 ps
     - sign-off
   * - SRAM input hold at FF
     - +10.7 ps
     - +10.7 ps
     - ``make macro-report``
   * - core insertion and skew at SS
     - 334.4, 75.4 ps
     - 334.4, 75.4 ps
     - ``make clock-report``
   * - core port registers at SS, FF
     - -23.8 / +11.0, -15.9 / +9.8 ps
     - -23.8 / +11.0, -15.9 / +9.8 ps
     - same
   * - Gray bus delay at SS, spread
     - 94.2 to 138.1 ps, 38.7 ps
     - 94.2 to 138.1 ps, 38.7 ps
     - ``make gray-report``
   * - hold buffers
     - 1,440
     - 1,440
     - ``make hold-report``
   * - scan shift
     - 8 chains, 3,392 shifts
     - 8 chains, 3,392 shifts, the used flop on its chain
     - ``make scan-sim``
   * - unknown samples, netlist four-state simulation
     - 0 (hand-off netlist, scan outputs left out)
     - 0
     - ``make xsim-netlist``
   * - SLVT share, M7 corridor tracks used
     - 3.0%, 0 of 1,122
     - 3.0%, 0 of 1,122
     - ``make cell-report``
   * - static IR drop
     - 2.18%
     - 2.18%
     - sign-off
   * - REVISION
     - 0x0101
     - 0x0102
     - bench, ``make spare-report``

Input port hold in the flow against sign-off
--------------------------------------------

The 1.2 record left open why the flow's timing at FF read ``axi_rdata[342]`` to
``u_gather.r0_data[342]`` 3.4 ps worse than sign-off. On the 1.2 hand-off database the flow reads
+0.354 ps and sign-off +3.758 ps (the -1.8 and +1.6 ps of the 1.2 record are on the database before the
hold stage, with the same 3.404 ps between them). Both count the minimum input delay of 0 ps from
``at_mean_arrival core_clk``, the register nearest the mean clock arrival. The flow's timing setup
(``scripts/report_setup.tcl``) reads the constraints before the parasitics, so the ``at_mean_arrival``
procedure ranks the registers on a tree without wire delay (mean 126.2 ps at FF) and picks
``u_gather.g_slot[0].contents[143]``. Sign-off reads the SPEF first, where the mean is 182.7 ps, and
picks ``u_corner_order.occupied[53]``. The flow's register gets its early clock 3.40 ps sooner, so
every core-clock input launches 3.40 ps earlier there. Stage by stage the two paths agree in driver
(BUFx2, 0 ps transition), load, wires, capture clock, uncertainty and library hold time, and a session
of the flow that reads the SPEF before the SDC gives sign-off's +3.758 ps.

Over all 48,512 endpoints, the 393 core-clock input endpoints read 3.40 ps worse in the flow, the
configuration port inputs 0.72 ps, and register to register and lane port endpoints agree within
0.001 ps. Output ports go the other way: at SS the flow reads output setup up to 4.7 ps better than
sign-off (+37.9 ps against +33.2 ps at ``staple_data[130]``). The fix is to read the constraints after
the parasitics. The hold stage of the 1.2 flow reads the same setup, so the change would alter the
1.2 base on a rebuild and waits for the next base-layer release (review Q8).

What failed or was not run
--------------------------

- The release run here is two runs: the rebuild of 1.2 in one clean clone of ``a669e16``, and the
  revision in one clean clone of ``aab1ea3`` on the released 1.2 database. One clean checkout that builds
  both base and revision in one run (``make signoff``, which now does) was not run, since a whole run
  takes about five hours.
- The sign-off draw of mutants holds no mutant of the new logic. The six hand mutations above stand
  for it and are not repeatable from a make target.
- The bench's STARTs cut short by a configuration reset came out "not performed" with its seed, so
  the branch in which such a START is performed was not exercised.
- The new rule of the spare report, that a free spare flop must not drive logic, has not been seen
  to fail on a bad input.
- The 1.2 rebuild's own ``make signoff`` failed only its record check, since the run-record file at
  ``a669e16`` still held the 1.1 figures (the 1.2 rows landed later with the release record).
