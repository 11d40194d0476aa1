Mooneye-HXE protocol models
===========================

The link protocol of Mooneye-HXE (go-back-N replay, link initialisation, flow control by refusal,
and the corner store's release rule) and the transmit pipeline that reads and writes the replay
window are model-checked with rumur, an explicit-state Murphi checker. There are three models in
``model/``:

.. list-table::
   :header-rows: 1

   * - Model
     - What it checks
   * - ``link_protocol.m``
     - two link ends exchanging flits over two lossy channels, with core resets, START, the replay
       timer and a consumer that can stall
   * - ``transmit_pipeline.m``
     - one transmitter, cycle by cycle: flit slots, the 2-cycle store read, the writer, the
       gather's reservations, and acknowledgements and replay requests in any cycle
   * - ``corner_store.m``
     - two receivers sharing the wrapped corner store, with the release-position rule

``make model`` runs all of them through ``model/run_models.sh``, which needs the Debian package
``rumur`` and a C compiler. It translates each model, compiles the verifier with
``cc -O2 -mcx16 -pthread``, runs it on 4 threads pinned to CPUs 0 to 3, and fails on any error, on a
run without a verdict and on a run past ten minutes. It is not part of CI. Every field that holds no
value in a state (empty channel slots, free replay entries, an empty halo slot, a flit B not owed)
is undefined, so that states differ only in what matters.

Message model
-------------

Each end holds the link state (Down or Up, and whether it has heard the far end, received an INIT
acknowledge and sent one), the receiver (``expected``, ``error``, the held flit A,
``position``, ``stored_count``, the armed flag and a NAK request), a one-slot halo, and the
transmitter (``unacked``, ``next``, ``sent``, ``filled``, the replay store, the owed flit B and the
running replay). Each direction is a channel that keeps order, holds up to two flits, and can lose
a flit or turn it into a CRC failure. Every flit carries the acknowledgement field as the
specification gives it.

Rules that fire in any order:

- a flit slot at either end, which sends one flit by the specification's priority,
- the receive of the oldest flit in a channel,
- loss or corruption of any flit in flight, within a budget,
- the replay timer, at any time while ``unacked`` differs from ``sent``,
- the consumer draining the halo slot,
- software START,
- a core reset of either end, within a budget,
- the return of lock at a reset end (see the decisions below).

The receive procedure handles every flit type in both link states explicitly, and a flit that the
specification does not provide for in that state stops the run as an error.

Checks:

- every link reaches the consumer exactly once and in order, per receiver incarnation (the
  consumer compares the link with its own count),
- a completed link is the one that belongs at ``position``, and flits A and B come from the same
  link,
- an acknowledgement only frees links that the acknowledging receiver has stored,
- ``unacked <= next <= sent <= filled`` and at most 3 links in the window,
- a NAK always names a sequence inside the window,
- from every reachable state both exchanges can still complete (a liveness property: no deadlock,
  and no state from which the links can only go round),
- once the budgets are used up, a transmitter starts at most two NAK replays without progress (a
  link accepted or ``unacked`` moving), which is the livelock of the design review's NAK storm.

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
- ``unacked <= next <= sent <= filled <= returned <= reserved`` with at most 3 links reserved, and
  every entry in the window belongs to a link.

Corner store model
------------------

Two receivers deliver their edge-region links in order, each placed at entry ``r mod 2`` of a
2-entry store, and the release frees entries in release-position order whenever the consumer
allows. Link 0 has ``CORNER_BASE`` 0, ``CORNER_BLOCK`` 2 and ``CORNER_STRIDE`` 4 (release positions
0, 1, 4 and 5), and link 1 has ``CORNER_BASE`` 2 (positions 2 and 3), with ``CORNER_COUNT`` 6.
Link 0 can therefore run two positions past link 1 and wrap onto the entries that link 1 still
needs. The release checks that the entry holds the link of the release position, and the liveness
property asks that every position can still be released.

Sizes and results
-----------------

The link model is checked in three runs, because the liveness search does not finish within five
minutes on the largest state space.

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
     - sequence modulo 4, beat buffer of 2
     - 37,446
     - 1 s
     - pass
   * - ``link_faults``
     - 2 links each way, sequence modulo 4, 1 lost or corrupted flit, no reset, liveness
     - 5,392,266
     - 209 s
     - pass
   * - ``link_resets``
     - as above with 1 core reset and no lost flit, liveness
     - 1,635,280
     - 44 s
     - pass
   * - ``link_mixed``
     - 1 lost or corrupted flit and 1 core reset, safety checks only
     - 22,964,703
     - 176 s
     - pass

The times are for 4 threads on an otherwise idle machine. ``link_faults`` spends most of its time in
the liveness search and is the run closest to the limit. A full ``make model`` takes about eight
minutes. With the flow running beside it on the same CPUs, ``link_resets`` took 74 s and
``link_mixed`` 287 s, and ``link_faults`` passed five minutes without a verdict, so the limit is ten
minutes. Every
broken variant fails within 25 seconds, except ``link_traffic``, which needs the liveness search
and is therefore run with one link each way (258,028 states, 6 s).

What the models leave out
-------------------------

- Sequence numbers are 2 bits with a window of 3 links instead of 7 bits and 127. Each exchange has
  2 links each way, so the sequence does not wrap within one incarnation. Wrapped and stale
  sequence numbers still meet after a restart, which starts again from 0.
- At most one lost or corrupted flit and one core reset in a run, and not both while the liveness
  property is checked.
- One exchange per run. Every received link is a face link and the halo has one slot. The corner
  store is checked in its own model.
- Lane receive, deskew, CRC, striping, skip insertion and frame timing are not modelled. A lane
  reset or a loss of lock appears only as lost flits.
- The gather is modelled as writing every free entry at once in the message model, and the AXI read
  latency as one cycle in the pipeline model, which are the worst cases for overwriting an entry.
- The pipeline model has one link and does not model the acknowledgement field or the CRC that are
  added at the output, nor the sharing of the beat buffer between links.

Decisions made in writing the models
------------------------------------

- A core reset of an end loses every flit in flight towards it. Its lanes lose lock at the reset and
  lock again more than a frame later. The model lets lock return only once the far end has taken
  every flit that the reset end sent before its reset and has sent at least one flit since, and
  every flit sent to the reset end before lock returns is lost. This rests on the wire and PHY
  delay between the ends being far shorter than a frame.
- The replay timer may expire at any time while ``unacked`` differs from ``sent``, which covers every
  setting of ``REPLAY_TIMEOUT``. The NAK livelock check alone assumes a timeout longer than the
  round trip, and lets the timer expire only with both channels empty, because a timer shorter than
  the round trip replays links whose acknowledgement is already on the way.
- An idle flit is only sent into an empty channel. Several idle flits in a row carry nothing that
  one does not, and this keeps the state space within the time limit.
- Data B with no held flit A of its sequence is out of sequence. A refused link drops the held flit A.
- A NAK request is cleared with the rest of the receiver when the end goes Up.
- A replay from a sequence equal to ``sent`` replays nothing and is not a running replay.
- After a core reset, software starts the same exchange again. START is taken once per incarnation,
  when the window is empty.
- In the pipeline model a skip word stalls a slot start by one cycle and never two cycles in a row,
  because skip words are a frame apart.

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

Broken variants
---------------

Each check is seen to fail on a variant with one rule removed:

.. list-table::
   :header-rows: 1

   * - Command (``model/run_models.sh variant NAME``)
     - Rule removed
     - Failure
   * - ``link_nak_storm``
     - one NAK per error, and ignoring a NAK for the running replay (the design review's NAK storm)
     - NAK replays without progress
   * - ``link_next``
     - ``next`` follows ``unacked``
     - window order
   * - ``link_control_ack``
     - no acknowledgement in INIT and INIT acknowledge
     - NAK outside the window
   * - ``link_traffic``
     - Up on idle or data after a lost INIT acknowledge
     - liveness (the exchange cannot complete)
   * - ``link_relock``
     - loss of the flits in flight at a core reset
     - NAK outside the window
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
   once and in order.
5. Stale acknowledgement in an INIT acknowledge. Let the far end store several of our links, then
   reset our core. Check that our new exchange does not take the far end's INIT acknowledges as
   acknowledgements (``STATUS`` keeps the links unacknowledged until real acknowledgements arrive)
   and that every link reaches the far end once.
6. Core reset during initialisation. Reset one core while INIT acknowledges are in flight towards
   it, and again in mid-traffic. Check that both ends come Up, the far end goes through Down, and no
   link is lost or delivered twice.
7. Corner wrap. Configure link 0 with ``CORNER_BASE`` 0, ``CORNER_BLOCK`` 128 and ``CORNER_STRIDE``
   256 (256 edge links), link 1 with ``CORNER_BASE`` 128, ``CORNER_BLOCK`` 128 and
   ``CORNER_STRIDE`` 256 (128 edge links), and ``CORNER_COUNT`` 384. Hold link 1's traffic back so
   that link 0 reaches release position 256 before position 128 is stored. Check that link 0's link
   at 256 is refused until the release passes 128, that the corner stream carries positions 0 to
   383 in order, and that nothing stops.
