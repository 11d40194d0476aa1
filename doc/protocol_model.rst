Mooneye-HXE protocol models
===========================

The link protocol of Mooneye-HXE (go-back-N replay with a window of half the sequence space, link
initialisation, the end of an exchange when a link end goes Down, flow control by refusal, the
corner store's release rule, and the fill and rerun rules at a node with two links) and the transmit
pipeline that reads and writes the replay window are model-checked with rumur, an explicit-state
Murphi checker. There are four models in ``model/``:

.. list-table::
   :header-rows: 1

   * - Model
     - What it checks
   * - ``link_protocol.m``
     - two link ends exchanging flits over two lossy channels, with core resets, two exchanges
       started by software at each end, the replay timer and a consumer that can stall
   * - ``transmit_pipeline.m``
     - one transmitter, cycle by cycle: flit slots, the 2-cycle store read, the writer, the
       gather's reservations, and acknowledgements and replay requests in any cycle
   * - ``corner_store.m``
     - two receivers sharing the wrapped corner store, with the release-position rule
   * - ``two_links.m``
     - one node with both links and their far ends, the corner store, a core reset of one far end,
       the fill of an ended exchange and the software rule for running it again

``make model`` runs all of them through ``model/run_models.sh``, which needs the Debian package
``rumur`` and a C compiler. It translates each model, compiles the verifier with
``cc -O2 -mcx16 -pthread``, runs it on 4 threads pinned to CPUs 0 to 3, and fails on any error, on a
run without a verdict and on a run past five minutes. It is not part of CI. Every field that holds
no value in a state (empty channel slots, free replay entries, an empty halo slot, a flit B not
owed) is undefined, so that states differ only in what matters.

Message model
-------------

Each end holds the link state (Down or Up, and whether it has heard the far end, received an INIT
acknowledge and sent one), the receiver (``expected``, ``error``, the held flit A, ``position``,
the armed flag, the flag that ``position`` reached ``RX_COUNT``, and a NAK request), a one-slot
halo, the transmitter (``unacked``, ``next``, ``sent``, ``filled``, the replay store, the owed flit
B, the running replay, and whether the exchange is still running), and the number that software
gave its last START. Each direction is a channel that keeps order, holds up to two flits, and can
lose a flit or turn it into a CRC failure. Every flit carries the acknowledgement field as the
specification gives it.

A link carries its exchange number and its index in the exchange. For checking it also carries
the epoch in which its sender issued the first read of the exchange, where the epoch counts the
Down events of both ends so far. Exchange numbers restart after a Down, so only the epoch tells a
link of an old exchange from a link of a new one with the same number.

Rules that fire in any order:

- a flit slot at either end, which sends one flit by the specification's priority,
- the receive of the oldest flit in a channel,
- loss or corruption of any flit in flight, within a budget,
- the replay timer while ``unacked`` differs from ``sent`` (see the decisions below for when),
- the consumer draining the halo slot,
- software START at either end, whenever the rule in the decisions below allows it,
- a core reset of either end at any time, within a budget,
- the return of lock at a reset end (see the decisions below).

The receive procedure handles every flit type in both link states explicitly, and a flit that the
specification does not provide for in that state stops the run as an error.

Checks:

- the NAKs sent by both ends never outnumber the flits lost or corrupted so far. With the budget
  of one fault a run holds at most one NAK, and a run without faults holds none. This is the bound
  on the NAK storm,
- a receiver stores only links of the exchange that it has started. The exchange number matches,
  and the sender issued the exchange's first read after the receiver last went Down,
- a stored link is the one that belongs at ``position``, and flits A and B come from the same link,
- the consumer takes every link once and in order, per receiver incarnation. Within an exchange
  the index steps by one, and a new exchange begins at index 0 and is later than the last one,
- an acknowledgement only frees links that the acknowledging receiver has stored, so with the
  consumer check every acknowledged link is delivered exactly once unless the receiver's own core
  reset clears its halo,
- an end whose exchange was cut by going Down never shows both done flags before its next START,
- ``unacked <= next <= sent <= filled``, at most 2 links from ``unacked`` to ``sent``, and at most
  the reservation limit from ``unacked`` to ``filled``,
- a NAK always names a sequence inside the window,
- from every reachable state both ends can still finish their last exchange with every stored
  link taken by the consumer (a liveness property: no deadlock, and no state from which the links
  can only go round).

Transmit pipeline model
-----------------------

One rule is one core cycle. Its parameters are the inputs of that cycle: an acknowledgement (none or
any valid value), a NAK or a timer expiry, a gather reservation, a beat returning into the beat
buffer, and a skip word. In each cycle the wrapper output register checks the flit that the read of
two cycles earlier returned, the slot decision at the first cycle of a flit slot reads flit B or
flit A from the store, the writer writes one half of the next link if the transmitter did not read,
and then acknowledgements, replay requests and reservations take effect. A replay request waits for
a link boundary. Link identities run modulo 8, twice the sequence range, so a link and the link that
later takes the same entry can be told apart.

Checks:

- every flit sent carries the data of the link that its sequence names (no stale entry is sent),
- the writer never writes an entry outside its reservation or one whose flit B is still owed,
- the store sees at most one access a cycle,
- ``unacked <= next <= sent <= filled <= returned <= reserved`` with at most 2 links sent, half the
  sequence range as in the design, at most 2 links reserved (3 in ``pipeline_reads``), and every
  entry in the window belongs to a link.

Corner store model
------------------

Two receivers deliver their edge-region links in order, each placed at entry ``r mod 2`` of a
2-entry store, and the release frees entries in release-position order whenever the consumer
allows. Link 0 has ``CORNER_BASE`` 0, ``CORNER_BLOCK`` 2 and ``CORNER_STRIDE`` 4 (release positions
0, 1, 4 and 5), and link 1 has ``CORNER_BASE`` 2 (positions 2 and 3), with ``CORNER_COUNT`` 6.
Link 0 can therefore run two positions past link 1 and wrap onto the entries that link 1 still
needs. The release checks that the entry holds the link of the release position, and the liveness
property asks that every position can still be released.

Two-link model
--------------

Node A has link 0 to node B and link 1 to node C. The model holds both of A's link ends, each with
its receiver (``expected``, ``error``, ``position``, the armed flag, the done flag, the fill and
``ERRORS.LINK_DOWN``) and its transmit side, the corner store with its release, and the far ends B
and C, each with a go-back-N transmitter and a receiver. Each link carries 3 links an exchange in
each direction, one face link (``RX_FACE_COUNT`` 1) and two edge-region links. Link 0 has
``CORNER_BASE`` 0 and link 1 ``CORNER_BASE`` 2, both with ``CORNER_BLOCK`` 2, so link 0's edge links
take release positions 0 and 1 and link 1's take 2 and 3, with ``CORNER_COUNT`` 4 and a store of 2
entries. Link 1's edge links can therefore only be stored once the release has passed link 0's.
Sequence numbers run modulo 4 with a window of 2 and run on across a START.

The far ends work at message level. A message is a whole link with its sequence number, and the
channel from each far end to A keeps order and loses nothing. A stored link is acknowledged at once,
and a refused link is not, so the far end sends it again when its replay timer expires. A's links to
B and C are stored and acknowledged in one step whenever the far receiver is armed. The link
initialisation is abstract. A core reset of B ends B's exchange, and the links that B sent before
it still reach A. A's link 0 goes Down when B's INIT arrives, which is after the last of those links,
and later comes Up at both ends in one step.

Rules that fire in any order:

- a far end sends its next link, or its replay timer expires once nothing is in flight,
- A's receiver of either link takes the oldest link in its channel and stores it, refuses it (not
  armed, release position at or beyond the next release plus 2, or entry occupied) or discards it
  as a copy,
- A's transmit side on either link delivers its next link,
- the fill of a receiver takes one position, passing over a face position and giving an
  edge-region position an empty entry under the same rule as a link,
- the release frees the entry of the next release position and sends its link, or for an empty
  entry the empty link (twelve reals of 0x8000), and the consumer takes it at once,
- START at A: the first exchange at any time, and the rerun once every link is Up, every link whose
  ``LINK_DOWN`` is clear shows both done flags, and the release has reached ``CORNER_COUNT``,
- START at B: the first exchange at any time before its reset, and after its reset the exchange
  that A starts first after link 0 went Down,
- START at C: the first exchange at any time, and the rerun once A has started it and C's first
  exchange is done,
- a core reset of B at any time, once in a run,
- B's INIT reaching A, and link 0 coming Up.

A START is taken only when neither of A's transmit sides is busy, which software sees as STATUS
bits 16:15 clear. It arms both receivers, clears the corner store and ends a running fill. A fill
step in the cycle of a START is not made, because START wins, and the model takes that cycle as the
START alone.

Checks:

- A's receivers store only links of the exchange that A started last, at the position that they
  belong to. On link 0 the link must have been sent before B's reset if A started the exchange
  before link 0 went Down, and after it otherwise. So no link of C's first exchange is stored in
  the rerun,
- B and C store A's links of the same exchange and at the right position,
- the release finds in each entry the link of its release position or an empty entry of a link
  whose exchange a Down ended,
- the corner stream of each exchange carries every release position from 0 to ``CORNER_COUNT - 1``
  once and in order, and the consumer's count of links taken equals the next release position. Each
  position carries its link of the exchange that A runs, or the empty link. The empty link comes
  only for a link whose exchange a Down ended, and only at or beyond the position that the
  receiver had reached at the Down, so never for a link that the far end still sends or that A
  has stored. The release reaches ``CORNER_COUNT`` before the rerun by the software rule and in
  the last exchange by the liveness property below, so every exchange carries exactly
  ``CORNER_COUNT`` links,
- a START finds no stored link left in the corner store,
- ``unacked <= next <= sent <= filled`` at both far ends, with at most 2 links from ``unacked`` to
  ``filled``, and every acknowledgement lies inside the window,
- a link arrives out of sequence only after a refusal, with ``error`` set,
- from every reachable state all three ends can finish. A's last exchange shows both done flags on
  both links with ``LINK_DOWN`` clear and the release at ``CORNER_COUNT``, and B and C have finished
  the same exchange, B after its reset if A started the exchange after link 0 went Down (a liveness
  property). So every exchange that the reset does not end completes, C finishes, and the rerun
  completes at all three ends.

Sizes and results
-----------------

The link model is checked in six runs, the pipeline model in two and the two-link model in three. A replay timer that may expire at any time multiplies the
state space about tenfold, and the liveness search takes most of the run time, so no run has both
the liveness search and that timer together with a lost flit. The main runs hold the reservations
to the window as well. ``link_reads`` and ``pipeline_reads`` let the reads run ahead of the window,
with up to 3 links reserved and 2 sent, as the specification allows with 127 and 64. With 2 links an exchange the
reservations never pass 2, so the ``link_reads`` runs have one exchange of 3 links.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
     - Result
   * - ``corner_store``
     - 2 entries, 6 release positions
     - 20
     - under 1 s
     - pass
   * - ``transmit_pipeline``
     - sequence modulo 4, window of 2, beat buffer of 2
     - 9,998
     - under 1 s
     - pass
   * - ``pipeline_reads``
     - as ``transmit_pipeline`` with up to 3 links reserved
     - 23,888
     - 1 s
     - pass
   * - ``link_faults``
     - 2 links each way, 2 exchanges at each end, sequence modulo 4, window of 2, 1 lost or
       corrupted flit, no reset, timer after the round trip, liveness
     - 559,520
     - 38 s
     - pass
   * - ``link_early``
     - as ``link_faults`` with the timer at any time until the fault, safety checks only
     - 5,291,033
     - 63 s
     - pass
   * - ``link_resets``
     - as ``link_faults`` with 1 core reset at any time, no lost flit, the timer at any time until
       the reset, liveness
     - 1,214,317
     - 59 s
     - pass
   * - ``link_mixed``
     - 1 lost or corrupted flit and 1 core reset, timer after the round trip, safety checks only
     - 5,101,745
     - 57 s
     - pass
   * - ``link_reads``
     - 1 exchange of 3 links each way, 3 reserved and 2 sent at most, 1 lost or corrupted flit, no
       reset, timer after the round trip, liveness
     - 788,485
     - 40 s
     - pass
   * - ``link_reads_early``
     - as ``link_reads`` with the timer at any time until the fault, safety checks only
     - 8,457,987
     - 93 s
     - pass
   * - ``two_links``
     - 3 links an exchange on each link, 4 release positions, 2 entries, sequence modulo 4, window
       of 2, 1 core reset of B, liveness
     - 109,966
     - 3 s
     - pass
   * - ``two_links_blocks``
     - as ``two_links`` with 4 links an exchange and ``CORNER_BLOCK`` 1 (link 0 at release
       positions 0, 2 and 4, link 1 at 1, 3 and 5)
     - 266,580
     - 6 s
     - pass
   * - ``two_links_window``
     - as ``two_links`` with 4 links an exchange, sequence modulo 8 and a window of 4
     - 1,622,594
     - 47 s
     - pass

The times are for 4 threads on a shared machine with a load average of about 8, and for the
two-link runs of 4 to 7. A full run of ``model/run_models.sh`` with the two-link runs took 594 s
with translation and compilation. Every broken variant fails within 2 seconds, except ``link_software``, which needs the liveness search and therefore runs with one
exchange at each end (469,721 states, 41 s). An earlier form of ``link_faults`` with the timer at
any time and the liveness search took 349 s, and ``link_mixed`` with that timer took 506 s
(40,704,505 states), so both were cut down to the runs above.

What the models leave out
-------------------------

- Sequence numbers are 2 bits with a window of 2 links instead of 7 bits and 64. Each end sends
  at most 4 links in one Up period, so no sequence number is used twice within it, although the
  receiver's distances wrap. Reads run ahead of the window only in ``link_reads``,
  which has one exchange and no reset. Stale sequence numbers still meet after a restart, which
  starts again from 0.
- At most one lost or corrupted flit and one core reset in a run, and not both while the liveness
  property is checked. The timer that may expire before the round trip is over is not combined
  with both, nor with a fault in the liveness search.
- Two exchanges at each end, or two more after the end has gone Down. One link per end, whereas
  a node has two, each with its own window. Every received link is a face link and the halo has
  one slot. The corner store is checked in its own model, and both links of a node with the corner
  store in the two-link model.
- Lane receive, deskew, CRC, striping, skip insertion and frame timing are not modelled. A lane
  reset or a loss of lock appears only as lost flits.
- The gather is modelled as writing every free entry at once in the message model, and the AXI read
  latency as one cycle in the pipeline model, which are the worst cases for overwriting an entry.
  Outstanding reads of an ended exchange are not modelled, since START waits for them.
- The pipeline model has one link and does not model the acknowledgement field or the CRC that are
  added at the output, nor the sharing of the beat buffer between links.
- The two-link model has whole links as messages, lossless channels, acknowledgements that take
  effect at once and a replay timer that expires only with nothing in flight. Flits A and B, NAKs,
  CRC failures, lost flits and the early timer are covered by the link model. The INIT handshake is
  reduced to the order given above, so a START that races B's INIT is only modelled as falling
  before or after A's Down, never in its cycle.
- The two-link model has one core reset, of B only, and no reset during the rerun. A's transmit
  sides are reduced to a count of links that the far end has stored, and the far ends' corner
  stores and halos are not modelled. The halo ring never fills, and A's face links are checked
  when they are stored, not on the staple stream.
- The two-link model has 3 links an exchange on each link, 4 release positions, 2 corner entries
  and sequence numbers modulo 4. ``two_links_blocks`` has 4 links, 6 positions and the links'
  blocks in turn, and ``two_links_window`` 4 links and sequence numbers modulo 8. With the release
  window equal to the number of entries, as in the design, the occupied-entry test never refuses a
  link on its own in this model.
- The empty link on the corner stream is a flag. Its twelve 0x8000 reals, and the rounding that
  never gives that value, are not modelled.

Decisions made in writing the models
------------------------------------

- A core reset of an end loses every flit in flight towards it. Its lanes lose lock at the reset and
  lock again more than a frame later. The model lets lock return only once the far end has taken
  every flit that the reset end sent before its reset and has sent at least one flit since, and
  every flit sent to the reset end before lock returns is lost. This rests on the wire and PHY
  delay between the ends being far shorter than a frame.
- The replay timer may expire at any time while the fault and reset budgets last, which covers
  every setting of ``REPLAY_TIMEOUT``. After that, and in the runs that keep it to the round trip,
  it expires only with nothing in flight and no acknowledgement or NAK owed by the far end. With
  both channels empty the far end can still hold an acknowledgement for its next flit slot, and a
  timeout longer than the round trip would not expire then.
- An idle flit is only sent into an empty channel. Several idle flits in a row carry nothing that
  one does not, and this keeps the state space within the time limit.
- Data B with no held flit A of its sequence is out of sequence. A refused link drops the held flit
  A. A duplicate leaves the held flit A alone. It cannot fall between flits A and B of one link
  anyway, because flit B follows its flit A in the next slot of the same sender.
- A NAK request is cleared with the rest of the receiver when the end goes Up.
- A replay from a sequence equal to ``sent`` replays nothing and is not a running replay.
- Transmit done is taken as an exchange that is still running, with ``TX_COUNT`` reads issued and
  an empty window. Receive done is the flag that ``position`` reached ``RX_COUNT``. When an end goes
  Down, a side that is done keeps its flag, and a transmit side that is not done is ended, so that
  its flag reads 0 although its window is empty.
- Software at an end starts its next exchange once both of its done flags are set. After its end
  has gone Down it starts again from exchange 1, whether or not the exchange then running was
  done. So the exchanges pair up by their order after each end's last Down. We chose this rule over
  a number agreed across the cut, because an end that was still initialising when the far end was
  reset does not go Down again and keeps the exchange that it started while Down. That exchange is
  then the first of its count.
- The transmit window is emptied when an end goes Down, so a START while Down is taken at once. A
  Down end sends no data and takes no acknowledgement, so the window would stay unused until Up
  in any case.
- In the pipeline model a skip word stalls a slot start by one cycle and never two cycles in a row,
  because skip words are a frame apart.
- In the two-link model the ends agree on their exchanges as follows. After its reset B runs the
  exchange that A starts first after its link 0 went Down. If link 0 went Down before A's first
  START, that is A's first exchange, which is then not ended and not run again. C runs the rerun
  once A has started it and its own first exchange is done. An end that started earlier would only
  have its links refused until A's START.
- A runs a second exchange whenever link 0 went Down after its first START, also when the first
  exchange had completed before B's INIT arrived. The second exchange then stands for the
  program's next exchange, which pairs with B's exchange after the reset in the same way.
- Software at A clears ``LINK_DOWN`` and writes START in one step, so a set bit always means a Down
  after the START. An INIT that arrives between the clear and the START sets the bit for an
  exchange that was started after the Down and is not ended (see the note after the faults below).
- A transmit side counts as busy from START until the far end has stored its last link. Its reads
  run ahead of the window, so its window is empty only at the end of the exchange or after a Down.
- The fill takes one position in each step, face positions included, and refuses links because the
  receiver is disarmed while it fills.

Faults found in the specification
---------------------------------

Each fault below was found by a model run against the rules as written, and each fix is in the
models, where a constant turns it off again. The variant commands show each failure.

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Fix, checked in the model
     - Variant command
   * - An acknowledgement that arrives during a replay moves ``unacked`` past ``next``. With the
       full window this is a deadlock: ``unacked`` equals ``sent``, so the timer does not run, and
       ``(next - unacked) mod 128 = 127`` blocks every flit A.
     - Link 0 is sent and stored. The replay timer expires before link 0's acknowledgement
       arrives, so ``next`` goes back to 0. The acknowledgement 1 then arrives.
     - An acknowledgement past ``next`` moves ``next`` to it.
     - ``run_models.sh variant link_next`` and ``variant pipeline_next``
   * - A replay request that waits for a link boundary starts behind ``unacked``.
     - Flit A of link 0 has been sent. A NAK for 0 arrives, then in the next cycle the
       acknowledgement 1, and the replay then sets ``next`` to 0.
     - The replay starts from ``unacked`` as it stands at the link boundary.
     - ``variant pipeline_replay``
   * - One lost INIT acknowledge leaves the link down for good.
     - Both ends are Down. End 0 receives INIT and sends INIT acknowledge. End 1 receives it,
       sends one INIT acknowledge and goes Up. That flit is lost. End 0 stays Down sending INIT
       acknowledge, which end 1 ignores while Up, and end 1's idle and data flits are ignored by
       end 0.
     - A Down end that has heard the far end and has sent at least one INIT acknowledge also goes
       Up when it receives an idle or data flit, and handles that flit as an Up end.
     - ``variant link_traffic``
   * - The acknowledgement field of an INIT acknowledge frees links that were never received. The
       specification hands the field of every flit that passes its CRC to the transmitter, and a
       Down end fills it with its ``expected`` from before it went Down.
     - End 1 is reset after end 0 has stored end 1's link 0. End 0 goes Down on end 1's INIT and
       sends INIT acknowledges carrying acknowledgement 1. End 1 goes Up on the first and takes
       the field of the second as an acknowledgement of its new link 0, which end 0 has not
       received. End 0 then NAKs sequence 0, outside end 1's window.
     - INIT and INIT acknowledge carry no acknowledgement. Their field is sent as 0 and ignored,
       in an INIT acknowledge received while Up too.
     - ``variant link_control_ack``
   * - The link initialisation is only correct if a core reset loses the flits in flight towards
       the reset end, which the specification does not state.
     - End 1 sends two INIT acknowledges. End 0 goes Up on the first and is then reset. The second
       reaches the new end 0, which goes Up without end 1 ever going Down. End 1 then NAKs
       sequence 1, outside end 0's new window.
     - The specification states the loss of lock at a core reset and the bound on the delay
       between the ends.
     - ``variant link_relock``
   * - The transmit done flag, defined by ``TX_COUNT`` reads issued and an empty window, reads 1
       after a cut once every read was issued, because the cut empties the window.
     - End 0 has stored both of end 1's links and issued both of its own reads, neither of them
       acknowledged yet. End 1 is reset. End 0 goes Down on the INIT, and both of its done flags
       read 1, although end 1 never received end 0's links.
     - A transmit side that is not done when its end goes Down is ended, and its done flag reads
       0 until the next START.
     - ``variant link_cut``
   * - Software that starts the next exchange only once both done flags are set never starts
       again after a cut, since a cut exchange reads as not done.
     - Both ends run exchange 1. End 1 has stored both of end 0's links, and end 0 has stored one
       of end 1's. End 0 is reset, and end 1 goes Down on its INIT with its transmit side not
       done. End 1 then shows receive done and transmit not done for good, so its software never
       starts, and end 0 waits for end 1's links.
     - After its end has gone Down, software starts again from the first exchange of its count
       (see the decisions above).
     - ``variant link_software``

Two faults of the earlier rules were seen on the bench before any model showed them. The old
message model counted only NAK replays without progress, and in the storm every replay follows
accepted links. Each of its runs held one exchange, which software started again after a reset.
The model now bounds the NAKs and runs two exchanges at each end, and both faults fail as variants:

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Fix, checked in the model
     - Variant command
   * - A replayed copy of a link that was already accepted counts as a gap and draws another NAK,
       which starts another replay (the NAK storm).
     - End 1 is Up when end 0's first INIT acknowledge reaches it corrupted, and asks for a NAK
       for 0. End 0 comes Up and sends link 0, which end 1 accepts. The NAK then reaches end 0,
       which replays link 0, and end 1 takes the copy as a gap and sends a second NAK.
     - The window holds at most half the sequence space (64 links). A data flit with
       ``(sequence - expected) mod 128`` from 64 to 127 is a duplicate, discarded without a NAK and
       without touching ``error``.
     - ``variant link_duplicates``, and ``variant link_window`` for a window of 3 of 4
   * - After a core reset of the far end, the restart rule sends a finished exchange again, and
       ``stored_count`` acknowledges new links as links stored before the restart.
     - Both ends finish exchange 1. End 0 is reset, starts its next exchange while Down, and comes
       Up. End 1 goes Down on the INIT and Up again, and restarts its finished exchange from link
       0. With ``position`` cleared and ``stored_count`` at 2, end 1 acknowledges end 0's new link
       0 without storing it.
     - A Down ends the exchange at that end. The receiver disarms and clears ``position``, a
       transmit side that is not done issues no more reads, and nothing restarts at Up.
     - ``variant link_restart`` (one exchange, reset only while both ends are done)

The two-link model checks the rules for a Down at a node with two links, where the receiver of the
other link and the corner release depend on the link that went Down. Under the earlier rules it
fails in two ways:

.. list-table::
   :header-rows: 1

   * - Fault
     - Counterexample
     - Fix, checked in the model
     - Variant command
   * - A receiver that only disarms when its end goes Down leaves the corner release at the first
       release position of its missing links. The receiver of the other link then refuses every link
       whose release position lies the store size or more beyond it, and its far end replays them
       for good.
     - A, B and C start. A stores B's face link and its edge link at release position 0, which the
       release sends. B is reset before it sends its edge link at position 1, and A's link 0 goes
       Down at B's INIT with its receiver armed at position 2. The release stays at position 1,
       so A refuses C's edge link at position 3. C replays it for good, link 1 never shows receive
       done, and the rerun never starts.
     - A receiver that is armed when its end goes Down fills the rest of its exchange with empty
       corner entries, which the release sends as empty links.
     - ``variant two_links_fill``
   * - Software that runs the ended exchange again as soon as link 0 is Up arms the receiver of
       link 1 while C still sends its first exchange. Sequence numbers run on across the START, so
       that receiver stores C's old links at the first positions of the rerun.
     - A and C start. C sends its face link (sequence 0), and A sends its three links to C, so
       link 1's transmit side is done. B is reset, and A's link 0 goes Down at B's INIT and comes
       Up again. Software starts the rerun. A's receiver of link 1 is armed at position 0 with
       ``expected`` still 0 and stores C's face link of the first exchange as the first link of
       the rerun.
     - Software starts the rerun once every link is Up, every link whose ``LINK_DOWN`` is clear
       shows both done flags, and the release has reached ``CORNER_COUNT``.
     - ``variant two_links_rerun``

Without the wait for ``CORNER_COUNT`` the rerun can start after link 1 has stored C's edge links
and before the release has sent them, and START then drops them from the corner store
(``variant two_links_release``). No check fails without the condition that every link is Up, since
a START while a link is Down is kept. Link 1's transmit done flag follows from the busy rule of
START. Its receive done flag follows from the release reaching ``CORNER_COUNT``, because its last
links are edge-region links, so that flag only decides for a link without edge-region links.

One case of the rule is open. Software clears ``LINK_DOWN`` and then writes START in a separate
access. When B's INIT arrives between the two, or in the cycle of the START, the bit is set although
the exchange began after the Down and pairs with B's exchange after its reset. Software then runs
it again, and B must learn of that second run by the means by which the ends agree on their links.
The model takes the clear and the START as one step and does not cover this case.

Broken variants
---------------

Each check is seen to fail on a variant with one rule removed. A variant fails on the first check
that its shortest counterexample breaks:

.. list-table::
   :header-rows: 1

   * - Command (``model/run_models.sh variant NAME``)
     - Rule removed
     - Failure
   * - ``link_nak_storm``
     - one NAK per error
     - more NAKs than lost or corrupted flits
   * - ``link_duplicates``
     - silent discard of duplicates
     - more NAKs than lost or corrupted flits
   * - ``link_window``
     - window of half the sequence space (run with 3 links of 4)
     - more NAKs than lost or corrupted flits
   * - ``link_restart``
     - end of the exchange at a Down (the old restart rule with ``stored_count``)
     - acknowledged link not stored
   * - ``link_cut``
     - end of a transmit side that is not done at a Down
     - cut exchange reads as done
   * - ``link_software``
     - software start after a Down
     - liveness (the exchanges cannot complete)
   * - ``link_next``
     - ``next`` follows ``unacked``
     - window order
   * - ``link_control_ack``
     - no acknowledgement in INIT and INIT acknowledge
     - acknowledged link not stored
   * - ``link_traffic``
     - Up on idle or data after a lost INIT acknowledge
     - more NAKs than lost or corrupted flits, because the Down end drops flit A of a link and
       NAKs its flit B
   * - ``link_relock``
     - loss of the flits in flight at a core reset
     - link of an exchange begun before the last Down stored
   * - ``pipeline_next``
     - ``next`` follows ``unacked``
     - counter order
   * - ``pipeline_replay``
     - replay from ``unacked`` at the link boundary
     - counter order
   * - ``pipeline_port``
     - read priority at the store
     - two accesses in one cycle
   * - ``corner_window``
     - refusal of ``r >= next release + 128``
     - entry holds another release position
   * - ``two_links_fill``
     - fill of an armed receiver at a Down
     - liveness (the release stops and C replays its link for good)
   * - ``two_links_rerun``
     - wait for the other link's done flags and the release before the rerun (the rerun starts as
       soon as link 0 is Up)
     - link of another exchange stored
   * - ``two_links_release``
     - wait for ``CORNER_COUNT`` before the rerun
     - START drops a stored corner link

The corner stream checks of the two-link model have no variant, since no rule of the specification
stands behind them alone. They were seen to fail on copies of the model that are not kept:

.. list-table::
   :header-rows: 1

   * - Release in the copy
     - Failure
   * - sends link 1's stored links as empty links
     - empty link for a link still to come
   * - sends every entry of link 0 as an empty link after the Down, stored links too
     - empty link for a link stored before the Down
   * - sends nothing for an empty entry (the earlier rule)
     - corner stream follows the release
   * - as the previous copy, without the check that the counts are equal
     - corner stream skips or repeats a position

The variants ``link_nak_storm``, ``link_duplicates`` and ``link_window`` keep the timer to the round
trip, so that their counterexample starts from the lost or corrupted flit rather than from an early
timer.

Without the release rule the corner store releases a link at the wrong position, because the
release reads whatever occupies the entry. A release that compared positions would instead stop for
good, since the entry that the next position needs is held by a later one.

Bench tests from the counterexamples
------------------------------------

Each counterexample becomes a testbench run at full size:

1. Acknowledgement during a replay. Set ``REPLAY_TIMEOUT`` shorter than the round trip (for example
   16 cycles) so that the timer expires while the acknowledgement of a stored link is on its way.
   Check that the transmitter carries on from the acknowledged link, never sends flit A of a freed
   entry, and that both exchanges complete.
2. Replay and acknowledgement before the link boundary. Corrupt flit A of link k so that the far
   end NAKs k, and let the acknowledgement of k+1 arrive between the NAK and the next flit slot.
   Check that the replay starts from k+1 and the exchange completes with every link once.
3. Lost INIT acknowledge. Reset both cores and corrupt the first INIT acknowledge that the end which
   goes Up first sends. Check that both link ends come Up and the exchange completes.
4. NAK storm. At full rate corrupt flit B of one link while several links are in flight. Check
   that the far end sends one NAK, that ``REPLAYS`` counts one replay, and that every link arrives
   once and in order. Repeat with one corrupted idle flit while the far end's links are in flight,
   so that the NAK names a link that arrives before the replay. Check that the replayed copies are
   discarded without a NAK and that the rate returns to one link per 8 cycles.
5. Stale acknowledgement in an INIT acknowledge. Let the far end store several of our links, then
   reset our core. Check that our new exchange does not take the far end's INIT acknowledges as
   acknowledgements (``STATUS`` keeps the links unacknowledged until real acknowledgements arrive)
   and that every link reaches the far end once.
6. Core reset during initialisation. Reset one core while INIT acknowledges are in flight towards
   it, and again in mid-traffic. Check that both ends come Up, that the far end goes through Down
   and ends its exchange, and that the next exchange started at both ends delivers every link
   once.
7. Corner wrap. Configure link 0 with ``CORNER_BASE`` 0, ``CORNER_BLOCK`` 128 and ``CORNER_STRIDE``
   256 (256 edge links), link 1 with ``CORNER_BASE`` 128, ``CORNER_BLOCK`` 128 and
   ``CORNER_STRIDE`` 256 (128 edge links), and ``CORNER_COUNT`` 384. Hold link 1's traffic back so
   that link 0 reaches release position 256 before position 128 is stored. Check that link 0's link
   at 256 is refused until the release passes 128, that the corner stream carries positions 0 to
   383 in order, and that nothing stops.
8. Core reset after a finished exchange. Let both ends finish an exchange, reset one core, and
   start the next exchange at both ends, at the reset end while its link is still Down. Check that
   no link of the finished exchange is sent again, that each end stores every link of the new
   exchange once, and that STATUS shows both done flags afterwards.
9. Core reset after the last read. Reset one core after the far end has issued every read of its
   exchange and before its last links are acknowledged. Check that the far end's transmit done
   flag reads 0 once its link is Up again, that it sends none of those links again, and that a
   new START runs a whole exchange.
10. Down of one link while the other waits for the release. Configure both links with face links,
    link 0's edge-region links at release positions 0 to 127 and link 1's at 128 to 255
    (``CORNER_COUNT`` 256). Reset the far end of link 0 after its face links and before its first
    edge link is stored, and again in a second run after half of its edge links. Check that
    ``ERRORS.LINK_DOWN`` of link 0 sets, that the corner stream carries 256 links in
    release-position order, every stored edge link of link 0 and every edge link of link 1 as
    received and a link of twelve 0x8000 reals at each missing position of link 0 and nowhere
    else, that STATUS bit 12 sets, that link 1's far end finishes without replaying for good, and
    that link 0's receive done flag stays 0.
11. Rerun after a far end's reset. As in test 10, and hold back the far end of link 1 so that its
    last links arrive after link 0 is Up again. Check that software does not write START before
    link 1 shows both done flags and STATUS bit 12 sets, that each link of the rerun is stored
    once on both links, that no link of link 1's first exchange appears in the rerun's halo
    ring or corner stream, and that the rerun's corner stream carries 256 links without an empty
    one.
12. Release before the rerun. As in test 11, with ``corner_ready`` held low after link 1's last
    edge link is stored. Check that software waits for STATUS bit 12 and that link 1's edge links
    leave on the corner stream before the rerun starts.
