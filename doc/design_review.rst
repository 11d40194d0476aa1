Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the
requirements and the plan. Each reader worked concrete cases through it and reported only faults
shown by a failing case. A second reading of the plan added cases R1 to R6, writing the
specification added S1 to S4, and the protocol models found M1 to M4. Simulation of the
synthesized netlist added N1, and reading the first whole sign-off run and its views added N2 to
N10. The plan for release 1.1 (spare cells, the revision register and metal-only changes) had the
same review: E1 to E5 were found with the plan, E6 to E15 by its readers, E16 and E17 by the first runs
of the 1.1 flow, and L1 to L3 come from the release 1.0 layout. The plan for release 1.2 (clock gating, scan order by
leaf, hold margins from measured losses and the revision rule) had the same review, which found P1 to
P5, V1 to V4 come from reading the 1.1 release, G1 from the first 1.2 tree, and G2 to G4 from the first
gated block at global route, G5 and G6 from the 1.2 release run's ECO stage, G7 from a scratch build of its fix, G8 to G10 from the second release run's sign-off, trial and own checks, each with its evidence from the release run, and G11 from the release run's own checks before its hold stage. The plan for release 1.2.1 (the
first metal-only revision with a function) had the same review, which found Q1 to Q5. Q6 comes from
the first sign-off of that revision, Q7 from writing its testbench cases, and Q8 from tracing the flow's
input port timing against sign-off's. The repairs of release 2.0 had the same review: T1 to T6 come
from driving the 1.2.1 sources through their ports with a neighbour that follows the link protocol,
T7 to T13 from the reading of the changed rules, T14 and T15 from checking two sign-off claims, and
T16 to T18 from the first release 2.0 layout run. The repair of release 3.0 had the same review: X1
is the fault seen at the ports of 2.0, and X2 to X8 come from the reading of the changed rules and
from the two-link protocol model, and X9 from the first 3.0 layout run.
The specification holds the fix of every entry. The last column names
the test or run that covers the entry, and says so where none has run yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A reset of one domain alone puts the link ends out of step. With lane 1 reset while the
       receiver expects link 58, its sequence and acknowledgement return to reset values, and the far
       end takes the reset acknowledgement as valid and frees 70 links that never arrived. A core reset
       alone does the same the other way.
     - serious
     - A lane reset only drops lock and keeps the link state. A core reset at either end starts link
       initialisation (INIT, INIT acknowledge), acknowledgements are ignored until it completes, then
       both directions restart from sequence 0.
     - message model (resets at both ends); bench runs ``core_reset``, ``lane_reset`` and ``far_reset``
   * - DR2
     - A NAK on every sequence error livelocks go-back-N. Flit 40A is corrupted, the 20 flits in
       flight each send a NAK, each restarts the replay, and each replayed 40A after the first is out
       of sequence again.
     - serious
     - One NAK per error, then silent discard until the expected link arrives. The sender ignores a
       NAK for the replay already running, and the replay timer covers a lost NAK.
     - message model (no livelock, no loss); bench runs ``errors`` and ``model_link``
   * - DR3
     - Reads outstanding at a core reset come back as data for new requests, and a synchronous reset
       leaves ``axi_arvalid`` high until the next edge, so a transfer can complete in reset.
     - serious
     - ``core_rst_n`` is the AXI port's ARESETn. Handshake outputs are gated by the synchronized reset
       and fall at the edge at which the domain enters reset (see R6).
     - bench run ``core_reset`` (core reset with reads outstanding) and the port assertions of every run
   * - DR4
     - The elastic buffer does not settle at fill 8. Each side sees the other's pointer 2 to 3 cycles
       late, so uncorrected thresholds make the fill dither at 5 to 6, one or two words from underflow.
     - serious
     - Both skip decisions use thresholds corrected for the synchronizer lag (drop at ``fill_w >= 10``,
       hold at ``fill_r <= 5``, start at ``fill_r >= 6``), so the true fill stays between 7 and 9.
       The drop threshold was first 11, which let the fill reach 10 at +100 ppm, because ``fill_w``
       reads 2 above the lane-domain fill.
     - ``make latency`` (latency at a true fill of 8, fill at +100 and -100 ppm)
   * - DR5
     - No flow control. ``corner_ready`` low for 600 cycles brings about 150 edge links to a 128-entry
       store, and ``staple_ready`` low past about 2,050 cycles overruns the halo.
     - serious
     - An acknowledgement means stored. A link whose slot or entry is taken is discarded without
       acknowledgement, and the sender's window and replay timer throttle it.
     - message model (full stores); bench run ``stall``
   * - DR6
     - One R channel serves both links. When link 0's window fills, its next beat cannot be taken and
       link 1's beats behind it block too.
     - serious
     - The gather writes rounded links straight into the replay store and reads only against a
       reserved entry, so ``axi_rready`` never falls because of a link's window.
     - bench run ``withhold``
   * - DR7
     - Two replay macros of 84 um do not fit one column of a 146 um core.
     - serious
     - Replay 0 and replay 1 in separate columns against the north and south edges.
     - floorplan run and ``scripts/check_floorplan.py``
   * - DR8
     - An 80 ps core skew fails the port-register window: with 1,065 east registers at A and 64
       ``txd`` registers at A - 80 ps, the ``txd`` registers sit 75 ps from the mean against 30 ps.
     - serious
     - Core port registers are held within 25 ps of their mean at SS and FF.
     - ``make clock-report``: -22.1 / +15.3 ps at SS and -17.1 / +15.5 ps at FF, with clock buffers
       in front of the early port registers
   * - DR9
     - The Gray spread bound of 150 ps is used up by skew alone: 80 ps across the launch flops of a
       bus plus 80 ps across its capture flops.
     - serious
     - Each bus's launch flops share one leaf buffer and its capture flops another, within 15 ps.
     - ``make gray-report``: launch and capture skew at most 1.2 ps, spread at most 38.4 ps at SS
   * - DR10
     - The line cannot carry exactly one link per 8 cycles, because the skip words take one word in
       1,025.
     - serious
     - The rate is stated as 8 cycles a link with skips and 100 ppm, 8.009 at most, limit 8.01.
     - bench run ``workload`` (``FIGURE link_cycles``)
   * - R1
     - Link 0 has 64 reads outstanding and the interconnect returns all 64 beats back to back. That
       needs 128 writes and 16 transmit reads in 64 cycles of one single-port store while
       ``axi_rready`` stays high, so about 40 links are lost and stale entries are sent with a good CRC.
     - serious
     - A 4-entry beat buffer after rounding and a writer per link that uses the store's free cycles.
       ``axi_rready`` falls while the buffer is nearly full, and the stall is bounded because the
       writers always drain.
     - bench run ``errors`` (bursts of 174 beats after a stall)
   * - R2
     - Link initialisation completes without software. Node A starts its exchange, node B has not
       written its schedule, stores A's links where its reset-value schedule points and acknowledges
       them, so A frees them and they cannot be replayed.
     - serious
     - A receiver is armed by START and disarms at the end of the exchange. While disarmed it refuses
       data links without acknowledgement.
     - bench run ``ahead`` (traffic before START)
   * - R3
     - After a reset of neighbour P alone, node Q restarts from the first link, stores link 0 again and
       delivers it as the 41st staple link. A corner position already released is stored again and
       its entry never empties.
     - serious
     - Q keeps ``stored_count`` through a restart of the link and acknowledges resent links below it
       without storing them, until software starts a new exchange.
     - message model; bench run ``far_reset``
   * - R4
     - Link 1 runs 2,000 cycles ahead while link 0 has lost lock, and fills entries 0 to 31 with
       release positions 128 to 159. Position 0 then finds entry 0 occupied and is refused forever,
       and both links and the corner stream hang.
     - serious
     - A corner link whose release position is 128 or more beyond the next release is refused
       without acknowledgement.
     - corner store model (with and without the rule); bench runs ``ahead`` and ``corner_wrap``
   * - R5
     - A neighbour's reset restarts the link while 20 reads of links 300 to 319 are outstanding. The
       old beats return first and are sent as links 0 to 19 with correct sequence and CRC.
     - serious
     - Outstanding reads are counted per link. After a restart the gather discards that many beats
       before it issues the first new read.
     - bench run ``far_reset`` (memory latency of 300 to 450 cycles)
   * - R6
     - ``core_rst_n`` falls at an arbitrary time and a reset synchronizer that clears asynchronously
       gates ``staple_valid`` low with no relation to ``core_clk``, inside the staple engine's setup
       window.
     - serious
     - Both edges of every reset are synchronized, and the same registered reset clears the logic and
       gates the handshake outputs, which therefore change only after a clock edge.
     - sign-off timing (outputs timed from clocked launches only); bench port assertions in every run
   * - S1
     - Sequence numbers are 7 bits. With up to 128 links between the oldest unacknowledged and the
       last reserved, an acknowledgement of 0 cannot be told from one of 128.
     - serious
     - At most 127 links from ``unacked`` to ``reserved``. An acknowledgement outside
       ``unacked`` to ``sent`` is stale and ignored.
     - transmit pipeline model
   * - S2
     - An end that is Up and receives a stale INIT (sent before the far end heard from it) restarts
       a link that has just come up, and the two ends can restart each other in turn.
     - serious
     - INIT is only sent before hearing from the far end, and an end goes Up only on an INIT
       acknowledge, so with ordered lanes no INIT can arrive after Up unless the far end was reset.
     - message model
   * - S3
     - A lane reset alone zeroes the write pointer while the core's read pointer stays at, say, 5.
       The read side computes a fill of 28 and reads stale entries.
     - serious
     - Both sides of an elastic buffer are reset by the AND of the lane and core resets, each
       through its own synchronizer, so both pointers restart together.
     - bench runs ``lane_reset`` and ``reset_sweep``
   * - S4
     - START while links of the previous exchange are still in the window makes the far end place
       those links at positions of the new exchange.
     - moderate
     - START is ignored while a link has unacknowledged links or reads outstanding.
     - not yet covered by a bench run
   * - M1
     - An acknowledgement that arrives during a replay moves ``unacked`` past ``next``. At full size
       the link then stalls for good: the timer does not run and every flit A is blocked.
     - serious
     - An acknowledgement past ``next`` moves ``next`` with it.
     - message and transmit pipeline models (variant ``link_next`` fails); bench run ``model_link``
   * - M2
     - A replay that waits for the link boundary can restart behind ``unacked`` after an
       acknowledgement arrives in between.
     - serious
     - The replay restarts from ``unacked`` as it stands at the boundary.
     - transmit pipeline model (variant ``pipeline_replay`` fails)
   * - M3
     - One lost INIT acknowledge keeps the link Down for good, because the far end is already Up and
       ignores INIT acknowledges.
     - serious
     - A Down end that has answered goes Up on an idle or data flit.
     - message model; bench run ``model_link`` (lost INIT acknowledges on both sides)
   * - M4
     - The acknowledgement field of an INIT acknowledge carries a Down end's stale ``expected`` and
       frees links that were never received.
     - serious
     - INIT flits carry 0 and their field is never used.
     - message model (variant ``link_control_ack`` fails)
   * - N1
     - With every reset released at its minimum length, the core leaves reset about 5 cycles
       before the register port's request flop is cleared, so its power-up value can start one
       access, and a write in flight when the core and configuration resets are asserted together
       is performed again after the core reset.
     - serious
     - The core starts an access only while it sees ``cfg_rst_n`` high, through a reset
       synchronizer of its own.
     - bench run ``reset_sweep`` (core and configuration resets together in every core cycle of a
       write, then every register read back at its reset value)
   * - N2
     - One BUFx2 drove ``scan_mode`` to reset synchronizers across 82 x 128 um at 327 ps of slew
       against 320 at SS. Both test ports are constants under case analysis, which port buffering
       and ``repair_design`` pass over, and the ECO's ``repair_design`` reads no SPEF, so it never saw
       the net.
     - serious
     - The test ports are free of case analysis for every design repair (placement, tree, global
       route), with a 10% slew margin at global route. The ECO is judged on the extraction and
       repairs on placement estimates.
     - whole sign-off run, electrical check (``runs/signoff_closure.rst``)
   * - N3
     - Eight multipliers were kept on reasoning that six would fall behind the halo writes, which
       was never run.
     - minor
     - Six, after the whole bench at 6, 7 and 8 gave the same ``link_cycles`` and no refusal
       outside the stall run.
     - ``runs/multipliers.rst``
   * - N4
     - The four-state simulation of the synthesized netlist shows unknown bits in every staple
       transfer.
     - none
     - No fix. The reconstruction's accumulators have no reset, and synthesis folded their masking
       in phase 0 into an AO21 whose inputs are a signal and its complement, which the cell models
       evaluate as unknown. With the accumulators set to zeros, ones or random values the output is
       known and equal to the RTL's.
     - ``make xsim-netlist`` with the accumulators deposited (``runs/signoff_closure.rst``)
   * - N5
     - The Gray bus report read 178 unannotated drivers from the hand-off SPEF.
     - none
     - No fix. They are 128 unread ``axi_rdata`` bits, 3 ``axi_rid`` bits, ``axi_rlast`` and 46
       unused replay macro outputs, none with a wire. The reports now stop when an unannotated
       driver has a wire.
     - ``make spef-report-bad`` (one Gray net left out of the SPEF)
   * - N6
     - With unit gauge links and the far end's acknowledgement held at 45 or 118, the skip pattern
       stands in the data at a fixed frame position, a searching lane locks on it, and the link
       never recovers.
     - serious
     - Lock is dropped on both lanes after 8 consecutive CRC failures or 3 unpaired even-lane frame
       starts, and the lost position is ignored for one frame (specification, False lock recovery).
     - extra bench run ``false_lock``, which fails on the frozen RTL
   * - N7
     - ``far_reset`` logged CRC errors on link 0 around the far end's reset without judging them.
     - minor
     - The interface specification bounds them: at most 256 CRC failures and one loss of lock a
       lane, within 1,050 core cycles and the line delay after the far end's reset, and at most
       one NAK.
     - bench run ``far_reset``, which failed with the bounds tightened to 200 cycles and 40 flits
   * - N8
     - Two mutants survived the bench: a lane storage clock gate clocked on the falling edge and link
       1's odd deskew queue never dropping a word while searching.
     - minor
     - No fix. Entry 6 captures the same stable word half a lane cycle early and is read only after
       the synchronized pointer covers it, and the odd queue's frame start check is reached only
       after the full-queue drop, so no port sequence in a zero-delay bench differs. The runs tried
       are listed in the README.
     - ``signoff`` mutants (both still survive)
   * - N9
     - The M7 corridors held 1,120 of 3,372 tracks, 4 short of a third, since the die's ends hold
       part of a period with no corridor.
     - serious
     - Corridors of 33 tracks, sized from the die for a third of all tracks.
     - floorplan check ``m7_corridors``, which failed on the old layout
   * - N10
     - The Liberty models gave clock to output up to 17 ps fast at 10 fF, because the model writer
       starts each output table at the port net's own capacitance.
     - serious
     - Each output table is moved along its load axis by that capacitance.
     - ``make views-check`` (port arcs against the block's timing within 5 ps)
   * - E1
     - A spare flop with a tied clock fails the flow's unclocked-register check and sign-off's
       constrained check, and one outside the chains, once used, is a flop that no scan pattern reaches.
     - serious
     - Spare flops are scan flops clocked from their domain's port net before the tree is built, on
       ``scan_en``, and stitched into their domain's chain.
     - the stitching report (130 spare flops on their chains) and the clock report on the routed 1.1
       block before its ECO (119, 2 a lane and 3 spare sinks). The scan shift simulation has not run on
       1.1 yet.
   * - E2
     - A trial judged by ``hxe``'s own configuration with ``[frozen]`` added compares the changed
       netlist with the unchanged RTL and bench, so equivalence, RTL and gate simulation fail.
     - serious
     - The change is a patch applied to a copy. Its own configuration points at the copy's design
       description and the netlist synthesized from it.
     - the trial's whole sign-off run (not run yet)
   * - E3
     - The 1.0 abstract's obstructions follow the block's shapes, so the chip can route M7 through a
       gap that a later metal change of the block needs.
     - moderate
     - The 1.1 abstract obstructs M1 to M7 over the block but the corridors and pin access.
     - ``make abstract-check-bad`` (moved pin, obstructed corridor, missing M5 rectangle) on the 1.0
       abstract through the new obstruction step, which passes ``make abstract-check``. Not run on a
       1.1 views build yet.
   * - E4
     - The detailed router, run on a routed block, routes every net again and moves neighbours and
       clock trunks, so a metal-only change would reroute thousands of nets and could shift the core
       port registers.
     - serious
     - The changed nets are routed with every other net held as fixed special wiring, and spliced back.
     - the trial's edits on the routed and filled 1.1 block before its ECO: 4 nets routed again
       with 0 markers, the other 64,256 nets, every cell and the fill equal to the start. The trial's
       sign-off run and its clock and Gray bus reports have not run yet.
   * - E5
     - A spare with tied inputs belongs to no lane fence, so legalization pushes lane spares out of
       the fences.
     - moderate
     - A spare placed inside a lane fence joins the fence's group.
     - ``make spare-report`` on the placed and the routed 1.1 block (every lane spare in its fence) and
       the floorplan check on the placed block (46 items pass)
   * - E6
     - A net repaired at global route to 95% of the slew limit is detoured by detailed routing and
       ends over the limit, as one net did in 1.0. Reordering alone removes only the hold buffers'
       share.
     - serious
     - The last slew and capacitance repair at global route uses a 15% margin, and the ECO stage
       judges the extracted routed block and acts only on a miss.
     - Not enough. In the second 1.1 run, extraction of the routed block found 24 pins on two nets
       over the limit (358.6 and 336.4 ps against 320) that global route had read within its margin,
       so the ECO stage acted. In the first 1.1 release run its repair, which judges placement
       estimates, buffered two other nets, and sign-off found the same two nets over the limit (18
       pins at SS, worst 358.6 ps). Upsizing the driver of each pin that the extraction read over the
       limit, or buffering it at the driver where its family had no stronger cell, took the driver
       of the fanout-22 net from BUFx10 to BUFx24 and raised the stage's own count from 24 to 48 pins,
       so it was reverted. The ECO stage now buffers each net that the extraction reads over the
       limit, beside a driver that is itself over it and otherwise at the centre of the far loads. In
       the 1.1 release run it put a BUFx4 after ``_55717_`` and a BUFx6f before 23 of the 81 loads of
       the select net, its final extraction read no pin over the limit, and sign-off's electrical
       check passed with a worst slew of 304.6 ps (``runs/release_1_1.rst``). Global route still
       reads such nets short of the extraction, so the routed block needs the ECO.
   * - E7
     - The last slew rounds can upsize a driver on a short path that hold repair padded, and they
       judge parasitics that legalization made stale.
     - moderate
     - Each round routes the moved nets again incrementally before the next, at most eight rounds,
       and hold is reported after the last.
     - global route log of the 1.1 run (not run yet)
   * - E8
     - The ECO stage of the normal flow still runs the detailed router on the whole block, so it
       reroutes more nets than it reports.
     - moderate
     - The stage routes only the nets whose pins changed, the nets with wires over a new cell and
       those in a window round each router marker, with every other wire held as special wiring in
       a scratch design, and splices the new wiring back. Nets with new pins take their guides from a
       global route of the whole repaired block, the others their own guides. The comparison with
       the repaired database checks every other net, and the router's checker on the whole block
       judges the result against the routed block. Routing only the 54 touched nets of the 1.0 ECO
       with guides from a global route in the scratch design had left 79 markers, since that route
       sees no held wire; a window of 599 nets so guided gave 30,525 markers in the first round.
     - ECO stage of the first 1.1 release run: 62 nets routed with every other net held, 0 markers
       from the router, 64,206 other nets identical (``runs/release_1_1.rst``). Sign-off's routing
       check then failed on 2 new corner spacing markers that the stage had let pass, since the
       router in the scratch design does not report corner spacing against held wires. The stage now
       judges each round on the whole block and routes the next round with the new markers' nets. In
       the 1.1 release run it took five rounds of 80 to 94 nets: the first left 4 router markers, and
       the others left 11, 1, 1 and 0 new markers on rerouted nets. 64,176 other nets stayed identical, and sign-off's routing check passed with 0
       violations. A round at a 0.5 um halo took in 138 nets at the east edge and did not converge.
   * - E9
     - Spare flops are not port registers, so the port-register window does not cover them, and a fix
       that turns a spare into a port register could land outside it.
     - moderate
     - A change that makes a port register of a spare is judged by the clock report on its own
       database, as the trial's is.
     - the trial's clock report (not run yet)
   * - E10
     - A fix that takes one input of a spare gate from its group's tie net leaves the tie net's old
       wiring on that pin, which shorts the fix net to the tie.
     - serious
     - A changed net is every net whose pins changed, the tie net included, and each is routed again.
       The tie net drives 22 pins at about 17 fF, against the cell's 46 fF limit.
     - the trial's edits: the four nets of the two revision bits are routed again, the old tie nets
       among them. The trial's LVS has not run yet.
   * - E11
     - On a routed block, held M1 and M2 wiring can cover every access point of a spare's output, so
       that spare cannot be used.
     - moderate
     - Spares are chosen where the metal-only route reaches their pins. The router stops on a pin
       without access, and the edit list then takes another spare (Metal-only ECO procedure).
     - release 1.2.1: its 11 spare cells in three groups, every pin reached, no marker left by the
       router (``runs/release_1_2_1.rst``)
   * - E12
     - The abstract check compared pins only, so a LEF with 1.0's shape-following obstructions
       passed it, and M8 stayed open to the chip's routing.
     - moderate
     - The check also requires M1 to M8 to be obstructed but the corridors and pin access.
     - ``scripts/check_abstract.py`` on the 1.0 abstract, which fails on M1 to M8
   * - E13
     - ``[frozen]`` with ``base_layers`` forbids moves but only reports ``nets_rerouted``, so a trial
       that rerouted every net would pass.
     - moderate
     - The trial's configuration bounds cells added, removed, resized and moved at zero and the nets
       rerouted at the nets that the change touched.
     - the trial's goals (not run yet)
   * - E14
     - A new RTL register lands on a spare flop, whose name matches no register, and a spare of the
       other clock in a lane fence would make an unsynchronized crossing.
     - moderate
     - The procedure maps moves between existing cells (tie swaps) and gates of the same type only,
       and stops on anything else. A register needs a spare of its own clock, and a new crossing
       cannot be made by metal, since there is no spare synchronizer.
     - ``make eco-cones-bad``: one changed expression of the error register, synthesized flat, gave
       39,984 unmapped differences, since the mapper restructures the logic around it, and the
       comparison stopped. The trial's change gives two pin moves and nothing else.
   * - E15
     - Rounding the regions' shares up for the lanes, the flit receivers and the transmitters left
       reconstruction two groups short.
     - minor
     - Reconstruction gets 46 groups, 130 in all.
     - ``make spare-report`` on the placed 1.1 block (46 groups in reconstruction)
   * - E16
     - In the first 1.1 run, a scan_en buffer with 56 loads outside the fences and a driver in lane
       3's fence joined that fence, was legalized at (4.8, 4.3) um, 90 um from its loads, and read
       368 ps of slew against 320. Every later slew round gave the net another buffer, which joined
       the fence the same way.
     - serious
     - A new cell joins a fence only where it sits inside it or where the fence holds most of the
       cells on its nets.
     - global route log of the second 1.1 run: the slew rounds added 25 cells and then none, and no
       pin was over a limit
   * - E17
     - Detailed routing in the second 1.1 run ended with one short between VDD and ``net7805`` on M3
       at (202.4, 62.35) um, and the ECO stage judged only slew, capacitance and slack.
     - serious
     - The ECO stage also acts on a marker that the router left. The cause: input hold buffers crowd
       the east edge by the read data pins, and there the router put ``net7805`` on the M3 track
       beside a VDD via stack from an M2 rail to an M5 strap, whose M3 pad reaches 6 nm into that
       track. Routing the net again with every other wire held, alone or with the 58 to 183 nets
       round it, kept the short or left thousands of markers, and the ECO's route of the whole block
       left a spacing marker at the same stack. A marker against such a stack now removes the stack
       (4 shapes); its rail is fed by the stacks of the other straps, and the sign-off drop analysis
       judges the grid.
     - ECO stage of the 1.1 release run: the stack at (202.452, 62.37) um removed, the marker's net
       routed again, 0 markers (``runs/release_1_1.rst``). The crowding at the east edge itself is not
       fixed.
   * - L1
     - The worst FF hold of 1.0, +7.6 ps, is a scan shift path from ``u_reconstruct.out_data[105]`` to
       the scan input of ``u_gather.r0_data[92]``, and flat timing with the chip has not been run.
     - moderate
     - No fix. The three core chains are cut from one serpentine over bands of 10.8 um, ordered by
       position alone, so a chain steps between units wherever their flops sit side by side, as the
       output register of reconstruction and the beat register of gather do in the east band. A
       shift path is a QN pin wired to the next SI pin, so its hold rests on the clock skew between
       two leaves and on the hold buffers, which global route inserts with a 15 ps margin that
       detailed routing then takes part of. The integration notes give the margin kept at scan
       inputs and ports.
     - ``make margin-report`` (``runs/path_margins_1_0.txt``: +7.6 ps at a scan input and +10.9 ps
       at an input port at FF)
   * - L2
     - Global route's log gave 3,371 hold buffers in 1.0, about 5% of the cells, with no record of
       where. The routed block holds 4,978 (1,442 from the tree stage, 3,515 from global route, 21
       from the ECO), 8.0% of the cells: 2,790 reach scan inputs, 1,307 SRAM inputs, none a crossing
       or an output port, and 1,963 other flop inputs.
     - minor
     - No change to the repair yet. ``make hold-report`` classes them by endpoint and by stage.
     - ``runs/hold_buffers_1_0.txt``
   * - L3
     - The core tree's insertion delay is 334.9 ps against 350 at SS, and the spare flops add sinks.
     - moderate
     - The spare flops of the core are spread over the units' regions like their cells.
     - clock report of the 1.1 release run: 324.8 ps at SS with 9,865 sinks, 119 of them spare
       flops, and core port registers within -20.4 / +12.8 ps of their mean (``runs/release_1_1.rst``)
   * - P1
     - Ordering the chains by leaf alone leaves most shift steps buffered. Lane chains with 5.6 to
       9.7 ps of skew at FF still had 220 to 247 of their 365 steps under a 15 ps hold margin, since
       a shift step on one leaf has only about 13 to 20 ps of slack at FF before repair.
     - serious
     - The tree stage orders each chain by leaf arrival and position, and global route repairs shift
       paths with a margin of their own, set from the measured loss of shift paths between global
       route and the extraction.
     - ``make hold-slack`` on the tree stage's database (slack by class before repair) and
       ``make hold-report`` on the routed block (buffers by class and stage)
   * - P2
     - A global route hold margin cut to the loss between global route and the extraction ignores
       the ECO stage's own 8 ps hold repair, which then buffers among locked cells at the end.
     - moderate
     - The ECO stage's hold margin is lowered to what its held reroute moves hold slack, 1.1 ps at
       most on the 1.1 block, so 2 ps. Global route's margin is that plus the loss measured from global
       route to the extraction.
     - ``make hold-loss`` on the 1.1 block, and the ECO stage's log and ``make hold-report`` by stage
       on the 1.2 block
   * - P3
     - Hold slack before repair cannot be read on a routed block, whose slack already holds the
       buffers.
     - moderate
     - The tree stage no longer repairs hold, so its database gives slack before any repair, and global
       route writes a database before its hold repair. The 1.1 tree and global route stages were rebuilt
       with that database.
     - ``make hold-slack`` (``runs/hold_slack_1_1.txt``)
   * - P4
     - Clock gating and a Vt swap act on the clock network (core insertion 324.8 of 350 ps at SS,
       port registers at -20.4 / +12.8 of 25 ps, SLVT tree buffers), which data slack does not show.
     - serious
     - Port registers and Gray bus flops stay on ungated leaves. The Vt and size recovery holds the
       clock network's cells out. Insertion, skew and the port window are judged at the tree stage.
     - power by group before and after (``make power-report``), and the clock and Gray bus reports
       on the 1.2 block
   * - P5
     - REVISION bits 15:8 count base-layer revisions, and 1.2 changes every base layer, so 1.2 would
       read 0x0201 and the trial metal-only change 0x0202.
     - minor
     - REVISION counts silicon revisions. Releases before the chip's tape-out are one silicon
       revision, so 1.2 reads 0x0101 and the first metal-only change on the taped-out release 0x0102.
     - the bench's REVISION check, and the trial metal-only change on the 1.2 block
   * - V1
     - The 1.1 release run's checkout was pulled three times during the run, once in the middle of
       the ECO stage, so its figures come from no single commit.
     - moderate
     - A release run is one clean clone of one commit with an empty build folder. A fix restarts from
       the stage whose inputs changed, in a clean clone of the new commit.
     - the 1.2 release run (not run yet)
   * - V2
     - The 1.1 ECO stage removed a VDD via stack at (202.452, 62.37) um to clear a short beside
       crowded input hold buffers at the east edge. A grid change made to clear a marker is not a fix
       at its cause.
     - serious
     - The stage no longer removes supply shapes. The input and SRAM hold buffers that crowded the
       east edge are reduced at their cause (SRAM clocks one stage ahead, hold margins from measured
       losses).
     - the 1.2 release run's ECO log (not run yet)
   * - V3
     - The 1.1 ECO stage took five rounds and 100 minutes, against 60 for a whole reroute, and rounds
       at one halo overwrote each other's logs.
     - minor
     - Each round's logs and reports are named by its number and halo, and the stage prints its time.
     - the 1.2 release run's ECO log (not run yet)
   * - V4
     - The trial metal-only change swapped tie cells only, so no spare gate or spare flop has yet
       been used by a metal-only change.
     - minor
     - No change in 1.2. The spares keep their regions, ties and chains, so that a later change can
       use them.
     - ``make spare-report`` on the 1.2 block (not run yet)
   * - G1
     - With the 33 core clock gates, the tree builder hung the gates on a tree of their own, delayed
       it with 12 buffers to the latest gated branch and put the register tree behind one more buffer.
       The core tree read 381.4 ps of insertion delay at SS against the limit of 350.
     - serious
     - The gates are made ICGx4 before the tree is built, and the register tree's extra buffer and
       the delay buffers are taken out.
     - tree stage of the first 1.2 runs: 346.8 ps and 50.7 ps of skew at SS
       (``runs/clock_gating_1_2.rst``); the routed block's clock report is not run yet
   * - G2
     - With the gate tree's delay buffers out, gated branches reached their flops up to 25 ps (SS)
       ahead of the ungated median, and the SRAM clocks, fed two levels above the nearest leaf, were
       among the latest sinks. Flops of early branches launched into SRAMs clocked after them: before
       repair, at FF with global-route parasitics, SRAM write data read -67.6 ps, and hold repair at
       global route stalled at -13.4 ps on one SRAM input.
     - serious
     - A gated branch more than 10 ps ahead of the ungated median gets a delay buffer in front of its
       gate, one a round. Each SRAM clock buffer then moves up the register tree until the SRAM
       leads its earliest launching register by 40 ps (SS), within 70 ps of the latest register.
     - tree stage (``gate_balance.txt``, ``sram_clocks.txt``) and global route of the 1.2 release
       run: hold before repair -16.3 ps (``runs/release_1_2.rst``); sign-off has not run on 1.2
   * - G3
     - Global route placed one trunk net of the core tree on a route whose resistance gave 72 ps of
       slew at the next buffer; with global-route parasitics the latest register clock pin read
       385.7 ps at SS, over the 350 ps limit, though the tree stage read 346.1.
     - serious
     - Every global route of the flow weighs resistance (``-resistance_aware``), the incremental
       routes too, since the command takes the flag afresh at each call.
     - the same database routed again with the flag: 331.2 ps; on a routed scratch build's
       extraction 343.1 ps and 75.5 ps of skew at SS (``runs/clock_gating_1_2.rst``); the release
       block's clock report has not run
   * - G4
     - Hold buffers, their legalization and the reroute of the nets they touched took setup at global
       route from 38.9 to 16.2 ps on paths whose cells did not move, under the 30 ps margin.
     - moderate
     - Setup is repaired again after the hold repair's legalization, with every unchanged cell locked
       for the legalization of what it adds or resizes; from ``d2850a4`` in closing rounds of slew,
       setup and hold repair until a round changes no cell.
     - the stage's database repaired again: 32.3 ps by 19 resizes, hold unchanged; the first release
       run's global route: +6.9 ps after hold repair, +31.1 ps after the second repair; the second
       release run's: +7.1 ps after hold repair, +42.1 ps after the first closing round
   * - G5
     - The ECO stage's repair on placement estimates, at a 20% margin, put 12 buffers on 6 nets of the
       1.2 routed block whose extraction read no pin over a limit, and the router left 16 and then 25
       markers round them. Left out, ``repair_timing`` crashed at its first resize.
     - moderate
     - The repair runs with no margin and a 1,000 um wire length limit, and the limits are judged on
       the extraction with the scan mode free.
     - ECO stage of the 1.2 release run at ``bef0349``: 1 buffer (``runs/release_1_2.rst``)
   * - G6
     - On the 1.2 routed block the ECO stage's six rounds did not route its 18 nets with changed pins
       clean: 3 new markers after rounds 4 and 5, one end-of-line marker of ``net2337`` that the
       scratch design's check did not read, and 104 at the 0.5 um halo. The stage stopped, and the
       release run with it. Global route had ended at +0.8 ps of hold, under its own margin.
     - serious
     - Global route legalizes its repairs among locked cells and ends with closing rounds, so that it
       ends with its margins met (``d2850a4``). The ECO stage routes the whole repaired block again,
       each unchanged net from the guides it was first routed from (``64f5598``).
     - scratch build of ``d2850a4``: global route ended at +7.55 ps of hold, the whole route of the
       repaired block left no marker in 10 rounds; second release run's ECO stage
       (``runs/release_1_2.rst``)
   * - G7
     - On the scratch build of ``d2850a4`` the ECO stage's hold repair at a 2 ps margin took the
       extraction's -4.5 ps to +2.1 ps on its parasitics, and after the legalization of its buffers
       and the route of the whole block the extraction read -3.3 ps at SRAM inputs and the gather
       register of the AXI read data. The route moved hold at FF by up to 6.6 ps.
     - moderate
     - The ECO stage's hold margin is 8 ps.
     - second release run's ECO stage (``runs/release_1_2.rst``)
   * - G8
     - In the second 1.2 release run sign-off's equivalence and RTL checks found
       ``u_cfg.access_address[3]`` fed from ``u_cfg.request_wdata[7]`` in place of
       ``u_cfg.request_address[3]``, and the gate-level runs read 0 from a schedule register. The
       scan restitch after the tree had moved a slew buffer that lay on the path from a chain's last
       flop to ``scan_out`` and also drove that flop's logic loads.
     - serious
     - The path moves from its first element that carries nothing else, and an inverter that also
       drives logic stops the stage. The stage compares each logic input pin's source through buffers
       before and after restitching and stops on any change (``e5c3240``).
     - the check on the second run's tree database: 100,818 pins kept with the fix, and it stopped on
       ``_60209_/A1`` with the old choice; the 1.2 release run's tree stage kept all 100,818, and its
       sign-off passed equivalence, the RTL check and all 24 gate-level runs (``runs/release_1_2.rst``)
   * - G9
     - The trial metal-only change on the second run's 1.2 block (REVISION to 0x0102) could not route:
       the tie-low net of REVISION bit 0 kept 4 markers on M2 against a held neighbour,
       ``net3966``, whose wire ends on the same track 36 nm from the tie cell's pin access.
     - moderate
     - The metal-only route gives every pin at least eight access points (``detailed_route
       -min_access_points 8``).
     - the route, splice and comparison steps and the whole-block check on a copy of that trial: no
       marker left, comparison PASS, 0 new markers against the start (``runs/release_1_2.rst``); the
       trial on the signed-off 1.2 block: its 4 nets routed with no marker, comparison PASS, and SIGNOFF PASS from the trial's own configuration
   * - G10
     - The scan shift check (``make scan-sim``) and its bad case could not elaborate the netlist of the
       second 1.2 run's block: the core tree's clock gates are ICGx4 there, and the check had a model
       only for the ICGx1 of the bench.
     - moderate
     - A behavioural ICGx4 model beside the check's other models (``tests/models``).
     - the check's shift simulation of that block's netlist with the model: SCAN PASS, 3,392 shifts
       through the 8 chains; on the 1.2 release block ``make scan-sim`` gave SCAN PASS over 3,392 shifts
   * - G11
     - On the 1.2 release run's block without a stage after the ECO, ``make macro-report`` read +7.1
       ps of hold at an SRAM input at FF (``u_reconstruct.u_halo0_col2.u_macro/wd_in[49]``), under the
       release's 7.9 ps, after the ECO stage's route of the whole block had moved hold again; the
       flow's own timing read the same figure.
     - moderate
     - A hold stage after the ECO moves the LVT and SLVT logic cells on the worst hold path of each
       endpoint under 2 ps at FF (SRAM clock pins at 8 ps more) to RVT where setup at SS keeps 50 ps,
       with no wire changed (``a669e16``, ``flow/hold_swap.sh``).
     - the 1.2 release run: 30 buffers moved, SRAM input hold +10.7 ps at FF (``make
       macro-report``), sign-off hold at FF from +1.6 to +3.8 ps with setup unchanged, SIGNOFF PASS
   * - Q1
     - The 1.2 hand-off GDS came from a build stitched at four commits. A rebuild at one commit,
       judged only by the record check (2%), can differ by one hold buffer or Vt swap, while the
       hand-written edit list names generated cells and nets of one database, so its metal masks
       would not fit the 1.2 base layers.
     - serious
     - The start is the database that made the 1.2 hand-off GDS. A rebuild from one clean checkout
       at one commit may stand in only after a frozen comparison of netlist, placement, base layers
       and wires finds it identical (``signoff/hxe_base_1_2.toml``). Checksums of GDS, DEF and
       netlist go into the run record.
     - the released database still exists and is the start; the rebuild in one clean clone of
       ``a669e16``: frozen comparison 25 of 25 items, no cell, connection, place or wire changed, DEF
       and netlist byte for byte the released ones; checksums in ``runs/release_1_2_1.rst``
   * - Q2
     - A START write and an ERRORS write are separate accesses, and after a core reset the links are
       idle, so the meetings first planned cannot happen. The meeting that can, START in the cycle in
       which the link goes idle, had no outcome.
     - serious
     - ``link_busy`` is sampled in the write's cycle, and exactly one of an exchange start or bit 7
       follows. The interface states that a set and a clear never meet and that the first START
       after a core reset is taken.
     - the patched bench's ``start_sweep`` run: START stepped cycle by cycle across the last
       acknowledgement (6 steps ignored, 8 taken, none both or neither) and across the last R beat
       (15 steps, all ignored)
   * - Q3
     - The trial revision ran only some own checks, so the SRAM input hold, the four-state
       simulation of a used flop with no reset pin, corridors, SLVT, latency and power were not
       measured on it.
     - moderate
     - Every own check and the power report run on the revision's database (``make eco-own-checks
       eco-power-report``, part of ``make signoff``).
     - the revision's own checks and power report in its release run (``runs/release_1_2_1.rst``):
       SRAM input hold +10.7 ps at FF, 0 unknown samples in the netlist four-state simulation, the
       used flop shifted through its chain, 85.63 mW
   * - Q4
     - An interface that gives bit 7 unconditionally describes 1.2 silicon wrongly, and software
       could not tell "not ignored" from "no such bit".
     - moderate
     - Bit 7 is present from REVISION 0x0102 and reads 0 on 0x0101. The 1.2 bench checks bits 31:7
       of ERRORS as unused, the patched bench bits 31:8.
     - both benches: the 1.2 sources in ``signoff/hxe.toml`` and the patched copy in
       ``signoff/hxe_revision_1_2_1.toml``
   * - Q5
     - The cone comparison stops on an added register, so the default metal-only make chain fails,
       and spare pins may sit under held M1 and M2 wiring (E11).
     - minor
     - The new register is mapped by the hand-written edit list ``eco/revision_1_2_1.tcl``, which
       the make targets take in place of the comparison's, on spares whose pins can be reached.
     - the revision's metal-only route: 26 nets, no marker left by the router
   * - Q6
     - The first sign-off of the revision failed its routing check on 7 corner spacing markers on M2
       and M3, each between a changed net and a held one, such as ``net3027`` against ``net3444`` at
       96.293, 107.901 um. The metal-only route holds every other net as special wiring, and the
       router does not check corner spacing against it. Three of the markers were on the buffered
       reset net that the edit list tapped, whose 42 loads were all routed again.
     - serious
     - After the splice the router's checker reads the window of the changed nets against the
       start, each new marker becomes a keepout on its layer and the nets are routed again
       (``flow/eco_metal_rounds.sh``). The reset is tapped at the root of its tree, which has two
       loads.
     - the revision's release run: 3 new markers in the window after the first round, none after the
       second with 3 keepouts; sign-off's routing check then passed with 0 violations
   * - Q7
     - Raising ``TX_COUNT`` after an exchange has finished makes the transmit side read and send
       the added links with no START (the bench saw 118 and 98 reads), and STATUS then shows the
       links busy, so a following START is ignored.
     - serious
     - ``TX_COUNT`` is taken at START, and the read decision and the done flag count down from it
       (release 2.0, ``0baa83c``). A write after START takes effect at the next START.
     - bench run ``register_writes``: on the 1.2.1 sources 115 and 123 reads without START and STATUS
       stuck at 0x19cff, on 2.0 no read until START and then exactly the count written
   * - Q8
     - The flow's timing reads every core-clock input port 3.4 ps worse for hold at FF than
       sign-off, and the output ports up to 4.7 ps better for setup at SS, on the same database.
       ``scripts/report_setup.tcl`` reads the constraints before the parasitics, so the port
       budgets count from the register nearest the mean clock arrival without wire parasitics,
       whose early clock is 3.4 ps ahead of the one sign-off finds.
     - moderate
     - Open. The constraints must be read after the parasitics. The hold stage of the 1.2 flow
       reads the same setup, so the change waits for the next base-layer release, which the 1.2
       base would otherwise not rebuild unchanged.
     - the trace in ``runs/release_1_2_1.rst``: 393 core-clock input endpoints 3.40 ps apart,
       register to register endpoints within 0.001 ps
   * - T1
     - Nodes A and B finish an exchange of 30 links each way and B alone is reset. On going Up, A
       restarts its finished exchange and sends its 30 old links, which B, started on its next
       exchange, stores as new ones. A's receiver has kept ``stored_count`` at 30 and acknowledges
       B's 30 new links as stored before the restart without delivering them. The reset end cannot
       know whether the far end had finished or had started its next exchange.
     - serious
     - A link end that goes Down ends the exchange on that link: the receiver disarms, an unfinished
       transmit side stops reading, the window is emptied, and nothing is restarted at Up.
       ``stored_count`` is gone. ``ERRORS.LINK_DOWN`` records the event, and software runs the ended
       exchange again as a new one. The models run two exchanges with a reset of either end at any
       time (protocol model notes).
     - bench run ``exchange_restart``: on the 1.2.1 sources 30 old links resent, 30 new links
       acknowledged and none delivered; on 2.0 every part passes, with STATUS as specified;
       ``far_reset`` and ``core_reset`` on the new rules
   * - T2
     - One corrupted idle flit draws a NAK for e. Links from e already in flight are accepted, and
       their replayed copies then count as a gap and draw a NAK for a later sequence, which restarts
       the replay: 78 NAKs and 14.7 cycles a link for the rest of the exchange.
     - serious
     - At most 64 links are in flight, half the sequence space, and a data flit 1 to 64 behind
       ``expected`` is a copy, dropped without a NAK.
     - bench run ``nak_storm``: 86 NAKs and 15.06 cycles a link on the 1.2.1 sources, 1 NAK and
       8.0084 on 2.0
   * - T3
     - A write of CORNER_COUNT acknowledged after a core reset of 8 to 15 ns is lost. The core's
       acknowledge was already in the configuration side's synchronizer when the reset cleared the
       register file, and ``cfg_ack`` rose after the core had left reset.
     - serious
     - ``core_rst_n`` is at least 20 ns, derived from the handshake: the master takes ``cfg_ack`` at
       most 18 ns after the pin falls, so the core is still in reset then (Minimum reset lengths).
     - bench run ``register_writes``: 41 reset starts across a write, 4 writes lost at 8 ns, none at
       20 ns; the bench's core resets use 20 ns
   * - T4
     - A searching lane ignores every match while it confirms one, so a skip pattern in replayed data
       at shifting frame positions takes each search ahead of the true skip word: link 0 took links
       again only 20,776 cycles after its first CRC failure, against a bound of 4,100.
     - not serious
     - The lane confirms up to four candidates at once, and the exclusion after a requested drop
       lasts until the lost position passes. The specification gives both bounds (Word lock).
     - bench run ``word_search``: 9,849 cycles on the 1.2.1 sources, 3,699 on 2.0; a lane reset with a
       moving pattern, 7,434 against 1,264 cycles
   * - T5
     - REPLAY_TIMEOUT written below the running count (40,000 to 709) delays the next replay until
       the 16-bit count wraps, 62,755 cycles later.
     - not serious
     - The timer requests a replay once it has reached or passed the timeout.
     - bench run ``register_writes``: no replay on the 1.2.1 sources, one 25 cycles after the write
       on 2.0
   * - T6
     - At 12 multipliers the staple stream drains at 2.74 cycles a link instead of 2, because the
       4-entry output queue lets 4 links pass in the 11-cycle credit loop.
     - not serious
     - The queue depth follows the loop: 4 entries at 6 to 11 multipliers, 6 at 12.
     - ``make reconstruct-rate``: 2.752 cycles a link at 12 on the 1.2.1 RTL (fail), 2.000 on 2.0
   * - T7
     - After a far end's reset ends one link's exchange, the rerun START clears the corner store, and
       the other link's corner links, already acknowledged, are never released. Without a reset, a
       START once both ends are done but with ``corner_ready`` low loses the same links.
     - serious
     - Software starts an exchange only once the corner release is done (STATUS bit 12), and runs an
       exchange ended by a reset again in full on both links (Exchange, Link initialisation).
     - none; a software rule
   * - T8
     - A START written while the link is still Up, just after the far end's reset, is taken and then
       ended by the far end's INIT, and nothing tells software.
     - serious
     - ``ERRORS.LINK_DOWN`` of the link is set when an Up end goes Down.
     - bench runs ``exchange_restart`` and ``far_reset`` read the bit
   * - T9
     - With the window on reserved entries cut to 64, a link stays in the window for the AXI read
       latency as well as the round trip, and 300 ns of read latency with 100 ns of line delay gives
       8.84 cycles a link against 8.01.
     - moderate
     - The limit of 64 applies to links sent. Reads may still run 127 ahead.
     - bench run ``workload``: 8.0077 cycles a link
   * - T10
     - The window state while Down was open: a START there could be ignored or kept, and the timer
       could count replays while Down.
     - moderate
     - Going Down empties the window and stops the timer, a START while Down is kept, and a START
       taken in the cycle of Down wins over the end of the exchange.
     - bench run ``exchange_restart`` (START while Down)
   * - T11
     - A START kept while Down survives a second reset of the far end before the link is Up, against
       the claim that every link belongs to an exchange started after the reset.
     - minor
     - The claim is limited to the link's last Down. A second reset before Up is not a separate event.
     - none
   * - T12
     - The text said a copy is "64 to 127 behind" ``expected``, the stale INIT argument named only the
       INIT acknowledge, the far-end reset table missed a gap NAK before Up, and an ignored NAK was
       said always to come from a flit in flight.
     - minor
     - Wording corrected in the specification and the interface.
     - none
   * - T13
     - A read performed in the cycle before the core reset clears its registers is answered after the
       reset with the value read before it, which the text did not say.
     - minor
     - Register port states it.
     - none
   * - T14
     - The unread-input allowance named ``axi_rdata[3*]``, ``[4*]`` and ``[5*]``, which also matched 117
       bits that the gather reads, so a lost input there would not be reported.
     - moderate
     - The allowance names bits 384 to 511 one by one.
     - sign-off's structure check on the placed 1.2 sources: 132 listed unread inputs, 7 of 7 items
   * - T15
     - The README gave the starting utilization as 52%, but the 1.2 netlist starts at 49.7% on the die
       held at the 1.0 outline.
     - moderate
     - Listed as a miss in ``signoff/pending``, the README and the specification (Floorplan).
     - ``flow/floorplan.tcl`` Outline line of each run
   * - T16
     - The ECO stage's route of the whole block left ``staple_data[260]`` at +6.1 ps at SS in the flow's
       timing, behind an RVT NOR2 and AO21, against the release goal of +25 ps, which sign-off reads
       up to 4.7 ps lower at the outputs.
     - moderate
     - A setup stage after the hold stage moves the RVT logic cells on the paths of endpoints under
       30 ps at SS to LVT where hold at FF keeps 10 ps (``f4a174b``).
     - the second 2.0 layout run: 34 cells moved, sign-off setup +37.4 ps at SS, hold +0.9 ps at FF;
       the release run: no endpoint under 30 ps, sign-off setup +34.2 ps
   * - T17
     - On the 2.0 tree the net two levels above the nearest leaf of two SRAM clock pins is the root,
       so those SRAMs are clocked at 180.8 and 187.4 ps against about 300 ps for the rest, and the
       core skew is 182.0 ps against 80 ps. The SRAM clock step moves buffers only to earlier nets.
     - serious
     - The nearest leaf is taken among nets that clock a register, a source on the root or port net
       stops the tree stage, and the SRAM clock step stops on an SRAM more than 70 ps ahead of the
       latest register (``f7e3463``).
     - ``make clock-report`` on the 2.0 release run: core skew 74.2 ps at SS, 49.9 ps at FF; the 11
       SRAM clock pins 272.1 to 283.5 ps at the tree stage
   * - T18
     - On the same tree the four reconstruction gates of 192 flops, with four tree levels below each,
       reached their flops 36 ps after the ungated median, and the core insertion delay was 351.6 ps
       at SS against 350 ps.
     - moderate
     - A gated branch more than 20 ps after the median moves its gate one tree stage up before the
       delay buffer rounds (``f7e3463``).
     - ``make clock-report`` on the 2.0 release run: core insertion 328.2 ps at SS; three gates
       raised at the tree stage
   * - X1
     - Node A has link 0 to B and link 1 to C, with 100 edge links on each link at release positions
       0 to 99 and 100 to 199. B is reset after sending 40 to 150 face links. A's receiver of link 0
       disarms, the release waits at position 0, A refuses C's edge links from position 128 on, and
       C replays its window for good. Software that runs the exchange again at once re-arms link 1
       while C still replays, and A stores C's old links as the first links of the new exchange.
     - serious
     - A receiver armed when its link goes Down fills the rest of its exchange with empty corner
       entries, and software starts the rerun only once the other link is done and the release has
       reached ``CORNER_COUNT`` (Link initialisation, Corner ordering).
     - bench run ``far_reset_corner``: on the 2.0 sources C stays at 228 of 300 links acknowledged
       with the release at 0; on 3.0 C is done 1,782 cycles after B's reset. Model ``two_links``
       with variants ``two_links_fill`` and ``two_links_rerun``
   * - X2
     - The corner stream of an ended exchange carries the links of the other link and nothing for the
       positions that never came, so a consumer that counts ``CORNER_COUNT`` links takes the first
       links of the rerun as the rest of the ended exchange.
     - moderate
     - The release sends an empty entry as a link of twelve reals 0x8000, which rounding never
       gives, so every exchange carries ``CORNER_COUNT`` links.
     - bench runs ``far_reset_corner`` (100 empty links, then C's 100 edge links) and ``far_reset``
       (64 of 64 positions, all empty, with both far ends reset during their face links)
   * - X3
     - C finishes the old exchange and starts its next one at once. A, whose conditions are met at
       the same time, starts the rerun, and each end stores the other's links of a different
       exchange.
     - serious
     - The far end of the other link starts nothing until it has agreed with this end that its next
       exchange is the rerun. Which exchange each end runs after a reset is for software to agree,
       since no flit carries an exchange number.
     - model ``two_links`` (C starts the rerun only after A); bench run ``far_reset_corner``
   * - X4
     - Software clears ``LINK_DOWN`` and then writes START. A far end's INIT between the two sets the
       bit for an exchange that is kept and pairs with the far end's first exchange after its reset,
       so software that runs it again runs it once too often.
     - serious
     - Not mended. The specification states that software cannot tell this case by STATUS and
       ERRORS alone. Ignoring a START while a link is Down would remove it, but changes the rule on a
       START kept while Down that release 2.0 gives and its bench runs check.
     - none; the model takes the clear and the START as one step
   * - X5
     - The reset end's ``LINK_DOWN`` bits are clear and its done flags read 0 until its first START,
       so it could never meet the rerun rule.
     - moderate
     - The rule holds for an end that saw ``LINK_DOWN``. The reset end starts once its links are Up.
     - bench run ``far_reset_corner`` (B starts after its reset)
   * - X6
     - The fill starts at the far end's INIT. While the far end is held in reset, A's other link
       waits in the same way as without the fill.
     - minor
     - Stated in the specification (Corner ordering).
     - none
   * - X7
     - A START in the cycle of a fill step could lose to the step's flag write and leave a stale
       empty entry that the next exchange releases in place of a link.
     - minor
     - START wins over a fill step in its cycle, and schedule writes during a fill are undefined
       like those during an exchange (interface, Where requests meet).
     - bench run ``fill_start``: START on 12 consecutive cycles after a fill step, with over 100 steps
       still to come, each new exchange clean. Its steps lie over face positions and positions at or
       past ``CORNER_COUNT``, since under the rerun rule an ordinary schedule has no flag-writing step
       left at START. That one START meets a step rests on the fill's delay being the same in each
       trial, since the steps are not seen at the ports.
   * - X8
     - The text left open whether the fill moves ``position``, what STATUS bits 11:10 read after it,
       how fast it steps over face positions, whether it uses the store, and whether it goes on after
       the link is Up again.
     - minor
     - The specification gives each: the fill moves ``position``, sets no done flag, takes a position
       every 4 cycles, writes only the flags and goes on after Up.
     - bench run ``far_reset_corner`` (STATUS after the fill)
   * - X9
     - The load enable of the corner stream's head register, ``~corner_valid | corner_ready``,
       reaches the 192 bits of ``corner_data_out`` through seven placement buffers, one of them a
       BUFx10 with 92 loads. After the ECO stage's route of the whole block 21 of them see up to
       340.4 ps of slew against 320 ps, where the detailed route's extraction had read under 280 ps.
       The ECO stage reports the miss but does not repair it.
     - serious
     - The ECO stage judges the extraction of each of its routes and buffers a net over a limit, then
       routes the block again (``5e2fb86``). The second 3.0 layout run's slew round put a BUFx6f on
       85 of the loads, and the setup stage now takes LVT cells to SLVT on paths with no RVT cell
       (``90a658e``), since that buffer left ``corner_data_out[88]`` at +22.0 ps. The RTL is
       unchanged: release 2.0 has the same enable.
     - the first and second 3.0 layout runs (run record Release 3.0)
