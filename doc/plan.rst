Mooneye-HXE specification
=========================

Mooneye-HXE is the halo exchange engine of one torus dimension of a lattice QCD node. It serves
the dimension's two links. Link 0 faces the minus neighbour and link 1 the plus neighbour. For each
link the engine gathers our boundary gauge links from memory, compresses them to their first two
rows in 16-bit fixed point, and sends them as CRC-protected flits over two 16 Gb/s lanes with
go-back-N replay. From the same link it receives the neighbour's flits, checks them, stores face
links in the receive halo, rebuilds their third row for the staple engine, and holds edge-region
links until they can be released in dimension order. The node has four engines, one per dimension.

The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with about 48,100 cells after
synthesis (55,700 before the clock gates of release 1.2) and 11 SRAM macros. This document is the specification that the RTL, the testbench and the reference
model are written from. What is seen at the ports and registers is given in the interface
specification (Mooneye-HXE interface specification), and the review of this plan in the design
review table.

.. contents::
   :local:
   :depth: 1

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Clock
     - Function
   * - ``hxe_lane_rx``
     - 4
     - laneN, core
     - input register, word lock, skip removal, 16-entry elastic buffer with Gray pointers
   * - ``hxe_flit_rx``
     - 2
     - core
     - lane deskew, flit assembly, CRC-16 and sequence checks, acknowledgements and NAKs to the
       local transmitter, halo or corner write
   * - ``hxe_gather``
     - 1
     - core
     - 512-bit AXI4 read manager, FP32 to fixed-point rounding, replay store writes
   * - ``hxe_flit_tx``
     - 2
     - core
     - link state, framing, CRC-16, replay store, go-back-N replay, skip insertion, striping
   * - ``hxe_reconstruct``
     - 1
     - core
     - halo reads, third row from ``MULTIPLIERS`` 16x16 multipliers, 288-bit staple stream
   * - ``hxe_corner_order``
     - 1
     - core
     - 128-entry reorder store, release in order on the 192-bit corner stream
   * - ``hxe_cfg``
     - 1
     - cfg, core
     - request and acknowledge register port, register file in the core domain

Links 0 and 1 use lanes 0, 1 and lanes 2, 3. Every SRAM, clock gate, synchronizer and reset
synchronizer stands behind a wrapper: ``hxe_sram_256x128``, ``hxe_sram_256x64``,
``hxe_sram_128x64``, ``hxe_clock_gate``, ``hxe_sync`` and ``hxe_reset_sync``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Word
     - Contents
   * - replay store, one per link
     - 1 x ``fakeram_256x128``
     - one flit
     - 128 links as flit A and flit B, address ``{sequence, flit B}``
   * - receive halo, one per link
     - 3 x ``fakeram_256x64`` side by side
     - one compressed link (192 bits)
     - 256-slot ring of face links in position order
   * - corner store
     - 3 x ``fakeram7_128x64`` side by side
     - one compressed link
     - entry = release position mod 128

Every macro is single-port, so each wrapper's user issues at most one access a cycle. A read
request in cycle n gives its data in the wrapper's output register in cycle n+2. The macro output
is registered at the wrapper with no logic in front, because its 218 ps access and the 10% derate of
its typical-only timing view leave little of the period.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Source
   * - core
     - ``core_clk``
     - 1.0 ns
     - 10 ns
     - node PLL
   * - lane n (0 to 3)
     - ``laneN_clk``
     - 0.9999 ns (1.0 GHz + 100 ppm, the fastest case)
     - 10 ns
     - PHY, recovered per lane
   * - configuration
     - ``cfg_clk``
     - 5.0 ns
     - 10 ns
     - management fabric

All six clocks are asynchronous to each other. A lane clock is 1.0 GHz within 100 ppm.

Each domain has its own active-low reset pin: ``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n``
and ``cfg_rst_n``. A pin is never used as an asynchronous clear. It goes through a two-flop reset
synchronizer (``hxe_reset_sync``) that samples both edges, and the synchronized reset clears the
domain's registers synchronously, so that every register but the synchronizer stages can be a scan
flop. We say a domain is in reset while its synchronized reset is low. It enters reset at the
second edge of its clock after the pin falls and leaves it at the second edge after the pin rises.

The handshake outputs ``axi_arvalid``, ``axi_rready``, ``staple_valid``, ``corner_valid`` and
``cfg_ack`` are gated by their domain's synchronized reset. They fall at the clock edge at which
the domain enters reset and never change between edges, so a neighbour that is not in reset
never sees an asynchronous edge. No port takes part in a transfer while the logic behind it is in
reset. ``core_rst_n`` is also the AXI port's ``ARESETn``. The interconnect side is reset by the same
pin, so it takes no transfer in the two cycles before the domain enters reset, and no read data is
owed after the reset.

In scan mode (``scan_mode`` high) each reset synchronizer passes its pin straight through.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - every core register: register file (the schedule too), link state of both links (both go to
       initialisation), replay windows, gather, outstanding-read counts, halo rings, corner store
       state, reconstruction, the read side of all four elastic buffers; through its synchronizer
       in each lane domain, the write side of all four elastic buffers and their lock
     - the configuration domain's handshake state
   * - ``laneN_rst_n``
     - the write side of lane n (input register, word lock, write pointer) and, through a second
       synchronizer in the core domain, the read side of lane n and the deskew of its link
     - link state, sequence numbers, replay window, schedule position: a lane reset only drops
       lock, and replay recovers the flits that were lost
   * - ``cfg_rst_n``
     - the configuration domain's request, acknowledge and read-data registers; through a
       synchronizer in the core domain, it holds off the start of a register access
     - the register file, which lives in the core domain, and an access that has already started

The core starts a register access only while it sees ``cfg_rst_n`` high. At power-up the core
leaves reset well before the request register of the configuration domain is cleared, so without
this hold a power-up value there could perform one access. When ``core_rst_n`` and ``cfg_rst_n`` are
asserted together, every register therefore reads its reset value afterwards, whatever access was
in flight.

Each side of an elastic buffer is held in reset while either of its resets is low: the write side
and the read side each have a reset synchronizer fed by the AND of ``laneN_rst_n`` and
``core_rst_n``. So both pointers are zero together before either side runs again, whichever reset
was asserted. The write side writes nothing until its lane locks, which takes at least one frame
(1,025 words) after reset, so the read side is out of reset and its synchronizers hold zero pointers
long before the first write.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low for at least 8 cycles of every clock that it reaches. The synchronizer
takes two edges to assert, one more edge clears the registers, and a zero pointer then takes two
more edges to cross each Gray synchronizer, which leaves three cycles of margin.

``core_rst_n`` must also cover the register port's handshake. The core's acknowledge of a request can
rise as late as the second core edge after the pin falls, and is cleared at the third, at most 3 ns
after the pin falls. The first synchronizer flop in the configuration domain must take it before
then, two more ``cfg_clk`` edges (10 ns) make ``cfg_ack``, and the master takes ``cfg_ack`` at the next
edge, so at most 18 ns after the pin falls. The core leaves reset more than 1 ns after the pin rises. A pin
held low for 20 ns therefore keeps the core in reset until the master has taken ``cfg_ack`` of every
request that the core performed before the reset, and a request still held when the core leaves reset
is performed again (see Register port). With a shorter pulse an acknowledge from before the reset can
reach the master after the core has left reset with its registers cleared, and the write is lost.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clocks it reaches
     - Minimum low time
   * - ``core_rst_n``
     - ``core_clk``, ``lane0_clk`` to ``lane3_clk``, and the register handshake on ``cfg_clk``
     - 20 ns (20 cycles of each, 4 of ``cfg_clk``)
   * - ``laneN_rst_n``
     - ``laneN_clk``, ``core_clk``
     - 8 ns
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 40 ns (8 cycles)

These clocks must be running during the reset. A lane whose clock is stopped keeps its write side
in whatever state it had until the clock runs again for 8 cycles with the reset low.

Line format
-----------

Flits
~~~~~

A flit is 128 bits. Bits are numbered from 127, which is sent first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - type: 0 idle, 1 data A, 2 data B, 3 control
   * - 125:119
     - sequence number of the compressed link (data A and B), 0 otherwise
   * - 118:112
     - cumulative acknowledgement: the sequence number that the sender's receiver expects next
   * - 111:16
     - payload (96 bits)
   * - 15:0
     - CRC-16 over bits 127:16

The CRC is CRC-16/CCITT: polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, bits fed
from 127 down to 16, no reflection and no final inversion. The remainder goes into bits 15:0.

A compressed link is twelve 16-bit reals (192 bits), real k in bits 16k+15:16k. Flit A carries
reals 0 to 5 (the first row) and flit B reals 6 to 11 (the second row), real 0 or 6 in payload
bits 111:96, and real 5 or 11 in bits 31:16. An idle flit has a zero payload and sequence. A control
flit carries its code in payload bits 111:104 and zeros elsewhere.

.. list-table::
   :header-rows: 1

   * - Code
     - Control flit
   * - 0x01
     - NAK: its acknowledgement field is the sequence number from which the sender must replay
   * - 0x02
     - INIT: the sender is initialising and has not yet heard from us
   * - 0x03
     - INIT acknowledge: the sender is initialising and has heard from us

Any other code is discarded as an error of the flit, as a CRC failure is.

Lanes and frames
~~~~~~~~~~~~~~~~

A link's flit of eight 16-bit words is striped over its two lanes: word k is flit bits
127-16k:112-16k and goes to lane 2L + (k mod 2), so the even lane carries words 0, 2, 4, 6 and the
odd lane words 1, 3, 5, 7, one word a cycle each.

Each lane sends frames of 1,025 words: one skip word (0xC35A) followed by 1,024 data words, which are
256 flits. All four lanes send their skip words in the same core cycle, and a flit never straddles
a frame, so a frame boundary is also a flit boundary. The skip words take one word in 1,025, which
covers a 200 ppm difference between the two ends' clocks about five times over.

The PHY delivers 16-bit words at arbitrary bit alignment. Bit 15 of a word is the earlier bit.

Transmit words leave from registers on ``core_clk``. While the core is in reset every ``txd`` is
zero, so the neighbour loses lock, and after reset the first word sent is a skip word.

Lane receive
------------

Each lane's receiver runs on its own recovered clock up to the elastic buffer, and is read into the
core domain from there.

Word lock
~~~~~~~~~

The input register takes ``laneN_rxd`` at every ``laneN_clk`` edge. From the last two words the
aligner forms 16 candidate words, one for each bit offset o (0 to 15): candidate o is bits
31-o:16-o of ``{previous word, current word}``.

- Searching: the lane counts words modulo 1,025 and keeps a table of four candidates, each a bit
  offset and a word position. A word at which some candidate equals the skip word is written into a
  free entry, unless it confirms one. Exactly 1,025 words after its word each entry is checked. If
  the candidate at its offset is the skip word again, the lane locks at that word, and otherwise the
  entry is freed, for use from the next word on. The skip word never equals a shifted copy of itself,
  so a word matches at one offset at most, and the entries' positions all differ.
- Locked: the lane passes the candidate at its offset on as the aligned word. The word at frame
  position 0 must be the skip word. If it is not, the lane loses lock at once and searches again.
- An elastic buffer overflow also drops lock, and so does a request from the flit receiver (see
  False lock recovery).

Only a locked lane writes into its elastic buffer, starting with the skip word that confirmed lock.

No match is ignored while another is being confirmed, so the true skip word always takes an entry
unless four other matches fall in the 1,025 words before it, and it then confirms one frame later. A
searching lane therefore locks at the second skip word after its search starts (within 2,049 words)
whenever no 1,025 words hold four other matches, and random data holds about one match in 4,096
words. Data that holds the pattern at the same position in every frame can take the lock first (see
False lock recovery). Whatever the data holds, a refused skip word needs four entries that are all
nearer to it than those of the frame before, so at most 1,021 skip words in a row are refused and
the lane locks within 1,023 frames (1.05 ms).

False lock recovery
~~~~~~~~~~~~~~~~~~~

Data can hold the skip pattern at a fixed bit offset and frame position. With unit gauge links and the
far end's acknowledgement held at 45, the header of data A with sequence 67 and the even-lane word
after it hold 0xC35A at bit offset 1. With the acknowledgement held at 118, the CRC of data A with
sequence 108 and the first odd-lane word of data B hold it. A frame carries 256 flits, exactly the
128-link sequence period, and replay resends the same words at the same frame positions. A searching
lane can therefore confirm lock on the pattern. When the deskew pairs that false frame start with the
other lane's, every flit of the link fails its CRC from then on.

The flit receiver counts consecutive flits that fail CRC on its link. After 8 consecutive failures it
drops lock on both lanes of the link. A lane whose lock was dropped this way ignores, in its next
search, a skip pattern at the bit offset and frame position of the lock that it lost, for one frame.
A link whose lane locked on a false skip position receives checked flits again within 4 frames
(4,100 core cycles) of its first CRC failure whenever no 1,025 words hold four other matches, and
its lanes lock within 1,023 frames otherwise (see Word lock). A false frame start too far from the other lane's to be
paired gives no CRC failures, so the flit receiver also drops lock on both lanes at the third
even-lane frame start that passes unpaired while both lanes run. The link then receives checked flits
within 7 frames (7,175 core cycles) of the moment both lanes run, under the same condition.

- The count covers the flits that ``CRC_ERRORS`` counts, those that fail while the link is up. A flit
  that passes its CRC clears it, and the eighth failure returns it to zero. Failures while the link
  is Down are not counted. The far end then soon sends only INIT and INIT acknowledge, which never
  hold the pattern, so a false lock ends at the lane's next frame boundary.
- The request is a level from a core register. Each lane takes it through a two-flop synchronizer of
  its own, and a locked lane that sees it high drops lock. The core holds the level until it sees
  neither lane locked through the lock synchronizers. So every lane sees the request for at least two
  edges of its clock, and no request can be lost. A lane that is not locked ignores the request, and
  the level that remains after the drop has no further effect.
- A lane that drops lock on the request keeps its offset and keeps counting frame positions. Until it
  next passes position 0 of the lost frame, a skip pattern there at the lost offset is not taken.
  Other matches take entries as usual.
- Both lanes drop lock because the core cannot tell which one is false. The true lane misses its skip
  word once and locks one frame later than a plain search would.

We derive the bound from the far end's frame boundaries B0, B1 and so on, 1,025 cycles apart. The
deskew pairs the lanes only at frame starts, so the first failing flit is checked one receive latency
R after a boundary B0 (16 cycles, see Receive latency). The eighth failure comes 28 cycles later, and
the request reaches the lanes within 5 more cycles, long before B1. At B1 the true lane ignores its
skip word, at B2 it takes it, and at B3 it locks. The false lane takes its own skip word at B1 at the
latest and is locked by B2. The lane that locks last starts its read side when its buffer holds 6
entries, and in some clock phases that is after the other lane's frame start has reached the deskew,
which then pairs the lanes only at B4. The first checked flit follows at B4 + R, 4 frames after the
first failure. The receive latency after the new lock can differ from that before it by the
difference of the two buffer fills, which are both 7 to 9, so the bound holds to within 2 cycles.

A false frame start more than three words from the other lane's is never paired by the deskew (see
Deskew), so no flit reaches the CRC check. In normal operation the deskew pairs the lanes at the first
or second common frame start after both run, so the third unpaired even-lane frame start is the
earliest count that never cuts short a true lock. The request then follows the same steps as above
from that frame start, which takes the place of B0, so the link receives checked flits within 3 + 4
frames of the moment both lanes run.

The rule does not act in normal operation. The deskew forms flits only from a frame start on both
lanes, so without line errors every checked flit passes its CRC. Eight failures in a row take a burst
of errors over 32 cycles or a far end whose words stop, as at its core reset, where the lanes would
lose lock at their next boundary anyway. The lanes then lock again within 4 frames whenever no 1,025
words hold four other matches, and within 1,023 frames otherwise, and replay recovers the links that
were lost, as after any loss of lock.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds 16 entries of 17 bits: the aligned word and a skip flag. Its storage flops are
written on the lane clock. Pointers are 5-bit binary counts (four address bits and a wrap bit)
kept beside their Gray codes. Only the Gray codes cross: the write pointer through a two-flop
synchronizer into the core, the read pointer through a two-flop synchronizer into the lane. The
storage is read by a core-clock multiplexer at the read pointer into a core register. An entry is
read at the earliest two core edges after the Gray write pointer that covers it was launched, so it
has been stable for more than one period, and the multiplexer path is bounded to one period.

Each side computes a fill from its own pointer and the synchronized copy of the other. The copy
lags by two or three cycles, and each pointer moves by about one entry a cycle, so:

- the write side's fill ``fill_w = write - synced read`` reads high by 2 to 3 entries (2 against the
  fill seen at the next lane edge),
- the read side's fill ``fill_r = synced write - read`` reads low by 2 to 3 entries.

The thresholds are corrected for that lag so that the true fill settles at 8:

.. list-table::
   :header-rows: 1

   * - Decision
     - Rule
     - True fill when it acts
   * - write side drops a skip word (does not write it)
     - ``fill_w >= 10``
     - 8 or 9
   * - read side holds one extra cycle on a skip entry
     - ``fill_r <= 5``
     - 7 or 8
   * - read side starts after a frame boundary
     - ``fill_r >= 6``
     - 8 or 9
   * - overflow (write side)
     - a data word to write with ``fill_w >= 16``
     - drops lock
   * - underflow (read side, running)
     - ``fill_r = 0``
     - stops the read side

A lane clock faster than the core fills the buffer by at most one word in 10 frames. It then
reaches 9 and the next skip word is dropped. A slower lane clock drains it to 7 or 8 and the read
side then holds one cycle on the next skip entry. Either correction is one word a frame, ten times the
largest drift, so the fill stays between 7 and 9. The write-side and read-side bands overlap at a
true fill of 8, which only means that at nominal frequency either correction can act once and the
fill stays within the same band.

The read side has three states:

- Discard: the lane is not locked (as seen through the lock synchronizer), or the read side has just
  stopped. Every available entry is read and thrown away. When the lane is locked and the entry
  read is a skip entry, the read side goes to Wait.
- Wait: nothing is read until ``fill_r >= 6``, then Run.
- Run: one entry is read every cycle, the first in the cycle that Run is entered. A data entry is
  passed on as a valid word. A skip entry is removed: it produces no word, and when ``fill_r <= 5``
  the read side holds one more cycle before the next read. ``fill_r = 0`` (underflow) or loss of
  lock sends the read side to Discard, and so does a loss of lock in Wait.

The first data word after a skip entry is marked frame start, and so is the first data word after
every 1,024 data words since the last frame start. The count is needed because a skip word dropped
by the write side leaves no skip entry, and without it that frame would carry no frame start and the
deskew would lose alignment about once in ten frames at 100 ppm.

The read side reports Run as ``lane running`` to the deskew. The lock bit crosses into the core
through its own two-flop synchronizer.

Receive latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register, aligner, buffer write (lane clock)
     - 3
   * - elastic buffer at a true fill of 8
     - 8
   * - read register, deskew
     - 2
   * - flit assembly, CRC-16 and sequence check
     - 3
   * - total, last word of a flit at the pins to the checked flit
     - 16, plus up to 1 for clock phase

The limit is 18 core cycles at a true fill of 8.

Flit receive
------------

Deskew
~~~~~~

Each link pairs the words of its two lanes in a 4-entry deskew queue per lane. While either lane
is not running, both queues are emptied. Once both run, each queue drops words until its head is a
frame start. While searching, a queue takes no new word until it holds a frame start, and a frame start at the
head of a queue that would overflow is dropped, because the other lane then has no frame start within
three words of it. When both heads are frame starts the link is aligned, and from then on a pair
(even word, odd word) leaves whenever both queues hold a word. Four pairs make a flit, counted from the
frame start. The link falls back to alignment if one head is a frame start and the other is not,
or if a queue would overflow. An overflow loses the word that did not fit, so both queues are then
emptied and the search waits for the next frame start. The queues absorb up to three words (48 bit
times) between the two lanes' frame starts as the elastic buffers release them.

At the pins a link absorbs less. Each buffer releases a frame start at the first core edge more than
seven cycles after its write, so the core clock rounds the lanes' difference up to whole words, and
both lanes drift against the core together at up to 100 ppm, so every rounding occurs. Word lock
adds up to 15 bit times, since offset o completes its word 16 - o bit times after its last bit. A
lane's write and read Gray pointer delays widen the release window by their sum, and the two lanes'
clock trees by their difference. At the Gray bus bound of 500 ps a bus, a link absorbs 16 bit times
(1.0 ns) of skew at the pins. With the delays of the release 1.2 layout at SS (255 ps for both buses
of a lane, lane trees within 22.4 ps) it absorbs 28 bit times (1.75 ns).

Checks and the receive rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each assembled flit is checked: CRC, then type and sequence. The receiver holds the expected
sequence number ``expected`` (7 bits), a flag ``error`` (a NAK has been sent or a link was refused,
and the receiver waits for the expected link), flit A of the expected link, and the position
``position`` of the next link in the exchange.

While the link is up:

- A flit that fails its CRC, or a control flit with an unknown code, is discarded, along with a held
  flit A. If ``error`` is clear, the receiver asks its transmitter for one NAK and sets ``error``.
- Every data, idle or NAK flit that passes its CRC hands its acknowledgement field to the local
  transmitter.
- A NAK hands its acknowledgement field to the local transmitter as a replay request.
- Data A whose sequence equals ``expected`` is held, replacing any held flit A.
- Data B whose sequence equals ``expected``, with flit A of that sequence held, completes the link.
- A data flit whose sequence is 1 to 64 behind ``expected`` (``(sequence - expected) mod 128`` from
  64 to 127) is a copy of a link already accepted, sent again by a replay. It is discarded silently.
- Any other data flit is out of sequence: a sequence 1 to 63 ahead, or data B of ``expected`` without
  its flit A. It is discarded with the held flit A, and if ``error`` is clear the receiver asks for one
  NAK and sets ``error``. While ``error`` is set, such flits are discarded silently, so the flits
  already in flight cause no further NAKs.

The limit of 64 links in flight (see Transmit window and replay) keeps the two cases apart. A flit
that arrives was sent when the sender's ``unacked`` was at most ``expected``, so it is at most 63
ahead, and every flit that arrived before it was sent earlier, so ``expected`` is at most 64 past it.
Without the copy rule, one corrupted flit gives a NAK for e, the links from e already in flight are
accepted, and the replayed copies of them then count as a gap and draw a NAK for a later sequence,
which restarts the replay again, for as long as the traffic lasts.

A completed link is then placed by its position:

1. The receiver is not armed (see Exchange): the link is refused.
2. ``position < RX_FACE_COUNT``: a face link, stored in the next slot of that link's 256-slot halo
   ring in the order of acceptance. It is refused if the ring is full (256 links not yet read by
   reconstruction). START does not clear the ring, so face links still unread at START are still
   delivered.
3. Otherwise an edge-region link with edge index ``k = position - RX_FACE_COUNT`` and release
   position ``r = CORNER_BASE + (k div CORNER_BLOCK) * CORNER_STRIDE + (k mod CORNER_BLOCK)``. It
   is refused if ``r >= next release + 128`` or if entry ``r mod 128`` is occupied.

An accepted link is stored. It increments ``expected`` and ``position`` and clears ``error``. The
acknowledgement that the transmitter sends is ``expected``, so an acknowledgement means stored. A refused link is discarded without
acknowledgement and sets ``error`` without a NAK. The sender's window and its replay timer then
throttle it, so no link is lost however long ``staple_ready`` or ``corner_ready`` stays low.

The rule on release positions keeps the corner store from deadlocking when one link runs ahead:
without it a link far ahead could fill an entry that an earlier position of the other link needs,
and neither could move.

Link protocol
-------------

Each link end has a link state, Down or Up, kept with its transmitter. The rules below were
model-checked before the link-layer RTL was written, and four of them were changed by what the
models found (see the protocol model notes).

Link initialisation
~~~~~~~~~~~~~~~~~~~

A core reset puts both links Down. A link end that is Down sends a control flit in every flit slot:
INIT until it has received an INIT or an INIT acknowledge from the far end, and INIT acknowledge
after that. It goes Up once it has received an INIT acknowledge and has sent at least one INIT
acknowledge. A Down end that has received an INIT or INIT acknowledge and has sent at least one
INIT acknowledge also goes Up when it receives an idle or data flit, and then handles that flit as an
end that is Up. Without that rule one lost INIT acknowledge would keep the link Down for good, since
the far end is already Up and ignores INIT acknowledges. Apart from that, a Down end ignores data,
idle and NAK flits, acknowledgements and CRC failures.

INIT and INIT acknowledge carry 0 in their acknowledgement field, and the field is never used, even
when received while Up. A Down end's ``expected`` is stale, and taking it would free links that were
never received.

An end that is Up and receives an INIT knows that the far end has been reset. It goes Down at once,
having heard from the far end, so it answers with INIT acknowledge. An INIT acknowledge received
while Up is ignored.

Stale INIT flits cannot restart a link: the lanes keep order, and a far end sends its INIT flits
before its first INIT acknowledge, and that before its first idle or data flit, either of which is
needed for the near end to go Up. So every INIT
that arrives after an end went Up was sent after a new reset of the far end.

A link end goes Down only at a core reset of one of the two ends. The exchange that runs on the link
then ends at both ends, since the reset end has lost it:

- When a link end goes Down, its receiver disarms, its transmit window is emptied and the replay
  timer stops, and a transmit side that is not done issues no further read of that exchange. A
  receiver that was armed fills the rest of its exchange (see Corner ordering), so that neither the
  corner release nor the other link waits for links that will not come. A side that had finished
  keeps its STATUS bit (transmit done, receiver at
  ``RX_COUNT``) until the next START or core reset. The link reads as busy only until its
  outstanding reads have returned. An end that goes from Up to Down sets ``ERRORS.LINK_DOWN`` of
  that link.
- A START while the link is Down is kept, and its exchange runs once the link is Up. So is a START
  that takes effect in the cycle in which the link goes Down, since the START wins over the end of the
  exchange. Whether a START is taken still depends on the busy state in the cycle of its write.
- When a link end goes Up, both directions restart from sequence 0. The receive direction's
  ``expected``, ``error`` and held flit A are cleared by each INIT or INIT acknowledge that arrives,
  so a data flit already leaving when the far end's INIT takes the link Down may carry
  acknowledgement 0, which the far end, Down by then, ignores. Nothing of the ended exchange is sent
  again.

So every link that an end carries belongs to an exchange that it started after the link last went
Down. A second reset of the far end before the link is Up again is not a separate event.

Software at each end waits until the link is Up (STATUS bits 1:0) and starts the next exchange with
START, and the two ends agree by their own means which links it carries. An exchange ended by a far
end's reset shows as ``ERRORS.LINK_DOWN``, also when the START raced the far end's INIT, so software
clears the bit before START and reads it when it waits for the done flags. Software then runs the
ended exchange again in full as a new exchange, on both links, since STATUS cannot show how far
each side got and the next START throws away the corner store's links not yet released. Face links
delivered before the reset then leave on the staple stream a second time. The reset end can tell
neither whether the far end had finished nor whether it had started its next exchange, so no rule
that keeps an exchange across the reset can hold for both cases.

An end that saw ``LINK_DOWN`` starts that exchange once every link is Up, each link whose
``LINK_DOWN`` bit is clear shows both its done flags (STATUS bits 9:8 and 11:10), and the corner
release has reached ``CORNER_COUNT`` (STATUS bit 12), with STATUS bits 16:15 clear. The fill
makes sure that these are reached.
An earlier START would arm the receiver of the other link while its far end, which saw no reset,
still sends the old exchange. Sequence numbers run on across a START, so that receiver would store
the rest of the old exchange at the first positions of the new one. For the same reason the far
end of the other link, which finishes the old exchange as usual, must not start its next exchange
before it has agreed with this end that the next one is the rerun. The reset end starts once its
links are Up, as after any core reset. Which exchange each end of the ring runs next after a reset
is for software to agree, since no flit carries an exchange number, and a START kept while Down
runs with whatever exchange the far end runs first after its reset.

The two-link protocol model checks these rules with one reset of the far end of link 0, and
decides the pairing as follows. After its reset the far end first runs the exchange that this end
starts first after the link went Down. This end runs again every exchange during which the link
went Down, also one that had completed. The far end of the other link starts the rerun only after
its own first run is done. The model takes the clear of ``LINK_DOWN`` and the START as one step. An
INIT that arrives between the two sets the bit for an exchange that then pairs with the far end's
first exchange after its reset, and software cannot tell that case from an ended exchange by
STATUS and ERRORS alone.

A lane reset or a loss of lock does not touch the link state.

A core reset loses every flit in flight towards the reset end: its lanes lose lock and lock again
more than a frame later, by which time the far end has taken and answered every flit sent before the
reset. The delay of the wire and the PHY between the ends must therefore be far shorter than a frame.

Transmit window and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps, modulo 128: ``unacked`` (oldest unacknowledged link), ``next`` (next link
to send), ``sent`` (one past the highest link sent), ``filled`` (one past the last link written into
the replay store) and ``reserved`` (one past the last replay entry reserved by the gather). In order:
``unacked <= next <= sent <= filled <= reserved``, with at most 127 links from ``unacked`` to
``reserved`` and at most 64 from ``unacked`` to ``sent``. The limit on links sent is half the sequence
space, so that the receiver can tell a replayed copy from a gap (see Checks and the receive rules).
Reads run ahead of it, so the AXI read latency does not count against it. 64 links in flight cover
512 cycles at one link per 8 cycles, so the full rate holds while the wire and PHY delay stays under
200 ns each way.

- An acknowledgement a with ``(a - unacked) mod 128 <= (sent - unacked) mod 128`` moves ``unacked``
  to a, and moves ``next`` to a as well when ``next`` was behind it. Any other value is stale and
  ignored. Without the second part, an acknowledgement that arrives during a replay would leave
  ``next`` behind ``unacked`` and block the link.
- A replay request (a NAK's acknowledgement field e) is taken as an acknowledgement of e, and then
  starts a replay from e (``next = e``) unless a replay from e is already running (``next`` has not
  yet reached ``sent`` since that replay began). The sender ignores that NAK, which was usually
  caused by a flit already in flight. When the replay itself loses a flit, the timer recovers it.
- The replay timer counts core cycles while ``unacked`` differs from ``sent``, and restarts from
  zero whenever ``unacked`` moves or a replay is requested (at its expiry or by a NAK that is not
  ignored), not when the replay takes effect at the link boundary. When it has reached or passed ``REPLAY_TIMEOUT``
  it requests a replay from ``unacked``, so a value written below the running count acts at once. It
  covers a lost NAK, lost acknowledgements and refused links.
- A replay or restart takes effect at a link boundary: data B always follows its flit A in the next
  flit slot. A replay that waits for the boundary restarts from ``unacked`` as it stands at the
  boundary.
- Any ``REPLAY_TIMEOUT``, 0 included, is safe. A value below the round trip replays links whose
  acknowledgements are already on the way.

Flit slots and their order
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every link has one flit slot every four cycles, aligned to the frame, and the skip word cycle stalls
the slot sequence by one cycle. In each slot the transmitter sends, in this priority:

1. while Down, INIT or INIT acknowledge,
2. data B of the link whose flit A went in the last slot,
3. a requested NAK, whose acknowledgement field is ``expected``,
4. data A of link ``next`` if ``next`` differs from ``filled`` and ``(next - unacked) mod 128 < 64``,
5. an idle flit.

Every flit carries the receiver's current ``expected`` as its acknowledgement. A data flit is read
from the replay store at address ``{sequence, 0}`` for A and ``{sequence, 1}`` for B, and the
acknowledgement field and the CRC are filled in as it leaves the store.

Exchange
--------

Software writes the schedule registers of both links and then sets ``CONTROL.START``. START is
ignored unless both links' transmit windows are empty and no reads are outstanding. It then, on
both links:

- sets the transmit position to 0, takes ``TX_ADDRESS`` and ``TX_COUNT``, and marks the exchange
  started,
- clears ``position`` and arms the receiver,
- clears the corner store's occupied flags and sets its next release position to 0.

The receiver disarms when ``position`` reaches ``RX_COUNT``. While it is not armed, every data link
is refused as above. That keeps a node that has not yet been configured from
storing and acknowledging links at places that its reset-value schedule gives.

The transmit side is done when an exchange has been started since reset and not ended by the link
going Down, the count taken at START has been read, the window is empty and no read is outstanding.
A ``TX_COUNT`` written after START takes effect at the next START. STATUS shows
both done flags, and software starts the next exchange once both ends are done and the corner
release has reached ``CORNER_COUNT`` (STATUS bit 12), because START clears the corner store. An
exchange that a core reset ended never shows done, so software that waits for the done flags also
reads ``ERRORS.LINK_DOWN`` and STATUS bits 1:0 (see Link initialisation).

Transmit path
-------------

Gather and AXI reads
~~~~~~~~~~~~~~~~~~~~

For each link the gather reads the links of the schedule in order, one 512-bit beat each. Link i of
the exchange has the byte address

``TX_ADDRESS + (i mod TX_ROW_LENGTH) * TX_STRIDE + (i div TX_ROW_LENGTH) * TX_ROW_STRIDE``

modulo 2^40, with bits 5:0 forced to zero. The address generator steps it with adders, with no
multiplier or divider. The first two rows of a gauge link stand in the low 384 bits of the beat:
FP32 real k in bits 32k+31:32k, in the order re, im of elements (0,0), (0,1), (0,2), (1,0),
(1,1), (1,2). Bits 511:384 are not used.

Each read is a single beat: ``arlen = 0``, ``arsize = 6``, ``arburst = INCR``, ``arid`` = link (0 or
1) in bit 0 and zeros above. Reads of one link therefore return in order. The two links take turns
on the AR channel. A link issues a read only while it may reserve a replay entry
(``(reserved - unacked) mod 128 < 127``), has an exchange started and unfinished, and is Up. The
read's entry is ``reserved``, and the beat is written there when it returns.

An error response (``rresp`` not OKAY) still delivers its beat as a link, and sets the sticky
``ERRORS.AXI_RESPONSE`` bit. A beat discarded because its exchange ended or a new one started (see
below) still sets ``AXI_RESPONSE`` when its response is an error, and never sets ``SATURATED`` or
``NAN``.

Outstanding reads per link are counted from the cycle a read enters the AR register. When a link's
exchange ends or starts (the link goes Down, or START), its beats still in the rounding stages or the
beat buffer are dropped, and every beat of that link that returns while its count is not zero
is discarded. Only then does it issue the first read of the new exchange, because the interconnect
still owes those beats and they belong to the old one.

Beat buffer and store writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interconnect may return beats back to back on one link, which asks for two store writes a cycle
while the transmitter also reads. So the rounded links wait in a 4-entry beat buffer shared by both
links, and each link has a writer that takes one link from the buffer and writes flit A and flit B
into its replay store in the store's free cycles. The transmitter's read has priority and uses at
most one cycle in four, so a writer finishes a link within three cycles. ``axi_rready`` is a register. It is high in a cycle when, one cycle earlier, the occupied buffer
entries, the beats in the two stages before the buffer, and one more if ``axi_rready`` was high,
came to at most three. So it is high out of reset and falls only while the buffer is nearly full. A stall is therefore bounded and
never lasts because of one link's window, since the writers always drain.

FP32 to fixed point
~~~~~~~~~~~~~~~~~~~

Each real is rounded to a signed 16-bit value in Q1.14 (1.0 is 0x4000), which covers the range of
an SU(3) element with a bit of headroom.

- For a normal number with biased exponent E and 24-bit significand M (hidden bit included),
  ``n = M >> (136 - E)`` plus the last bit shifted out (round to nearest, ties away from zero), for
  E from 112 to 135. E below 112 gives 0 and E of 136 or more saturates.
- ``n`` above 32767 saturates to 32767. The result is ``-n`` for a negative number.
- Zero and subnormal numbers give 0. Infinity saturates with its sign. NaN gives 0.
- A saturation (infinity included) sets ``ERRORS.SATURATED`` and a NaN sets ``ERRORS.NAN``.

Reconstruction
--------------

The reconstruction reads face links from the halo rings in position order and sends each on the
staple stream with its third row rebuilt as the conjugate of the cross product of the first two:

``u2[j] = conj(u0[j+1] * u1[j+2] - u0[j+2] * u1[j+1])``, with indices modulo 3.

Each element ``u[j]`` is a complex number with the real part from real 2j and the imaginary part
from real 2j+1 of its row. A real product of two Q1.14 values is exact in Q2.28. Each part of
``u2[j]`` is the signed sum of four such products, kept exactly, then shifted right by 14 with
rounding to nearest, ties away from zero, and saturated to the range -32767 to 32767.

.. list-table::
   :header-rows: 1

   * - Part
     - Sum before rounding
   * - re ``u2[j]``
     - ``ar*br - ai*bi - cr*dr + ci*di``
   * - im ``u2[j]``
     - ``-(ar*bi + ai*br - cr*di - ci*dr)``

with ``a = u0[j+1]``, ``b = u1[j+2]``, ``c = u0[j+2]``, ``d = u1[j+1]``.

A link needs 24 products. ``MULTIPLIERS`` 16x16 multipliers (6 here, 6 to 12 accepted) take
ceil(24 / ``MULTIPLIERS``) cycles a link, so 6 give one link every 4 cycles, exactly the rate at
which both links together fill the halo. The whole bench at 6, 7 and 8 gave the same
``link_cycles`` (8.0077), never held more than one link in a halo ring on the sustained workload, and
refused a link for a busy slot only where the staple stream was stalled on purpose. So we use 6,
the smallest count in the range.

``staple_data`` bits 16k+15:16k carry real k: reals 0 to 11 as received, then re and im of
``u2[0]``, ``u2[1]``, ``u2[2]``. ``staple_link`` names the link. Each link's face links leave in
position order. When both links have a link waiting they take turns. A halo slot is free again once
its link has been read for reconstruction, and reads are only issued while the staple output queue
has room for them. A queue entry comes back ``ceil(24 / MULTIPLIERS) + 9`` cycles after its read, so
the queue holds ``ceil((ceil(24 / MULTIPLIERS) + 9) / ceil(24 / MULTIPLIERS))`` links to keep the
rate: 4 at 6 to 11 multipliers and 6 at 12.

Corner ordering
---------------

Edge-region links wait in the corner store at entry ``r mod 128`` with an occupied flag, and leave on
the corner stream in release-position order from 0 to ``CORNER_COUNT - 1``: whenever the entry of
the next release position is occupied it is read, sent as ``corner_data`` (the twelve reals as
received) and freed. Both links' receivers and the release share the single-port store. The
receivers each complete at most one link every 8 cycles and wait at most one cycle for the store.

When a link end goes Down while its receiver is armed, the receiver fills the positions from
``position`` up to ``RX_COUNT`` in place of the links that will not come. Its first step comes
within 4 cycles of the Down, and it goes on after the link is Up again. It passes over face positions and marks the
entry of each edge-region position as occupied and empty, under the same rule as a link: the
release position lies below the next release plus 128 and its entry is free. It takes one position
every 4 cycles, face positions included, and waits at an edge-region position that the rule does not
yet allow until the release has moved on. It writes the flags but not the store, refuses every link
while it fills and leaves ``expected`` and the acknowledgements alone. The fill ends at
``RX_COUNT``, at START or at a core reset, and START wins over a fill step in the same cycle. It
moves ``position`` but sets no done flag, so STATUS bits 11:10 stay clear.

The release takes an empty entry in its turn like any other and sends a link whose twelve reals are
all 0x8000 (-32768) for it, a value that the rounding never gives. So every exchange still carries
exactly ``CORNER_COUNT`` links on the corner stream in release-position order, and the consumer can
tell the positions that an ended exchange never brought. Without the fill the release would stop
at the first position of the ended link, the other link's receiver would refuse every link 128
release positions beyond it, and the far end of the other link would replay its window for good.
The fill starts only when the far end's INIT takes the link Down, so while the far end is held in
reset the other link waits as well.

Register port
-------------

The register port works on ``cfg_clk``. The request (``cfg_req`` with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata``) is held in configuration-domain registers and handed to the core by a level
handshake through two-flop synchronizers. The core performs the access in its register file, holds
the read data, and answers with an acknowledge level that crosses back. The held request and
response data are only sampled while the handshake levels say they are stable. A register access
takes about six ``cfg_clk`` cycles. The register map and the pin protocol are in the interface
specification.

A request made while the core is in reset waits until the core leaves reset and is then performed.
A core reset that ends while a request is still held performs that request again after the reset,
even when it was performed before. A request answered before the core leaves reset may have been
performed just before the reset, so a write is then cleared by the reset as every register is, and a
read returns the value read before it. So software reads STATUS after a core reset before it repeats a
START. A new request is never taken in the cycle of ``cfg_ack``, when the pins still hold the request
just answered.
A configuration reset during a request ends it, and the next request after the reset is taken only
once the core has dropped its acknowledge.

From release 1.2.1 (REVISION 0x0102) a START that is ignored because a link is busy sets
``ERRORS.START_IGNORED`` (bit 7). The register that holds it takes ``link_busy`` in the cycle of the
write, the same sample that decides the start, so every START gives either an exchange start or the
bit, also in the cycle in which the last acknowledgement or the last read makes the link idle. The
bit is sticky, cleared by a write of 1 and by the core reset, and kept through a configuration reset
like the rest of the register file. A START write and an ERRORS write are separate accesses, so a set
and a clear never meet. Release 1.2.1 added the bit as a metal-only change on the spares of the 1.2
layout (Metal-only ECO procedure), and release 2.0 has it in its base layers. Release 1.2 silicon
reads it as zero.

Scan
----

Every flop but the synchronizer and reset synchronizer stages is a scan flop. There are eight
chains, each within one clock domain, so no lockup latches are needed.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0, 1, 2
     - ``core_clk``
   * - 3, 4, 5, 6
     - ``lane0_clk`` to ``lane3_clk``
   * - 7
     - ``cfg_clk``

In shift mode every clock runs at 100 MHz with ``scan_en`` and ``scan_mode`` high. The RTL carries the
scan ports with ``scan_out`` tied low. The flow stitches the chains by position after placement and
again by clock leaf after the tree (see Scan order by leaf).

Throughput
----------

Two lanes carry 32 bits a cycle, so a flit takes 4 cycles and a compressed link 8. A frame of 1,025
cycles carries 128 links, so a link takes 8.008 cycles, and 8.009 when the far end is 100 ppm slow.
The testbench's sustained workload prints ``FIGURE link_cycles X``, the larger of the transmit and
receive mean cycles per link on one link, and the limit is 8.01.

Clock domain crossings
----------------------

Only these signals cross between clocks. Each crossing is bounded in the constraints by a maximum
delay that ignores clock latency, and its hold check is cut.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
     - Bound
   * - lane n
     - core
     - Gray write pointer, 5 bits (``write_gray`` into ``u_write_gray_sync``)
     - two-flop synchronizer
     - 500 ps, bits within 150 ps
   * - core
     - lane n
     - Gray read pointer, 5 bits (``read_gray`` into ``u_read_gray_sync``)
     - two-flop synchronizer
     - 500 ps, bits within 150 ps
   * - lane n
     - core
     - elastic storage (``storage`` into ``read_word``)
     - qualified by the synchronized write pointer
     - 1.0 ns
   * - lane n
     - core
     - lock (``locked`` into ``u_lock_sync``)
     - two-flop synchronizer
     - 1.0 ns
   * - core
     - lane n
     - lock drop request (``drop_lock`` into ``u_drop_sync``)
     - two-flop synchronizer, level held until the lock is seen to fall
     - 1.0 ns
   * - cfg
     - core
     - request level, then the held address, write flag and write data
     - synchronizer, held data qualified by it
     - 1.0 ns
   * - core
     - cfg
     - acknowledge level, then the held read data
     - synchronizer, held data qualified by it
     - 1.0 ns
   * - reset pins
     - every domain that they reach
     - ``core_rst_n``, ``laneN_rst_n``, ``cfg_rst_n``
     - reset synchronizer
     - 1.0 ns

The eight Gray buses carry 40 bits in all. Their delay is counted from the launching flop's clock
pin, and their spread also counts the launch and capture clock arrivals. Two trees with 80 ps of skew
each would use up the 150 ps alone, so each bus's five launch flops share one leaf buffer and its five
capture flops another, with at most 15 ps of arrival spread on each side.

Floorplan
---------

The block is flat. Data enters from the lanes on the west and from memory on the east, and leaves on
both edges, so the units are placed from west to east in the order of the receive flow, with the
transmit flow running the other way.

.. list-table::
   :header-rows: 1

   * - Band, west to east
     - Contents
   * - lane band
     - four lane fences at the west edge, lanes 0 and 1 in the north half and lanes 2 and 3 in the
       south half, each beside its pins
   * - link band
     - flit receive and transmit of each link in its half
   * - macro band
     - replay 0 against the north edge and replay 1 against the south edge, pins facing west; three
       halo columns, each with link 0's macro north of link 1's, and the corner column, pins facing
       east, its three macros 2.16 um apart so that their lowest pins keep M4 spacing
   * - east band
     - gather and rounding, reconstruction and its multipliers, corner ordering, and the stream port
       registers beside their pins

The register port sits at the middle of the north edge, and ``core_clk``, the resets and the scan
ports at the middle of the south edge.

The cell count by unit comes from a synthesis that keeps the hierarchy (``make unit-cells``), which
misses the optimization across units, so its total of 60,001 is above the flat netlist's 55,710. The
table is that of the 1.1 RTL. The clock gates of 1.2 take the hold multiplexers of 4,116 flops out,
and the flat netlist has 48,100 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells, all copies
   * - reconstruction, with 6 multipliers (5,892) and the halo macros
     - 1
     - 21,591
   * - gather and rounding
     - 1
     - 9,492
   * - flit receive with deskew
     - 2
     - 7,994
   * - lane receive
     - 4
     - 6,602
   * - corner ordering
     - 1
     - 5,313
   * - flit transmit with the replay macros
     - 2
     - 5,376
   * - register port
     - 1
     - 3,346
   * - top level
     - 1
     - 287

The core is sized from the synthesized netlist. At 52% starting utilization (cells and macros over
the core), the 7,810 um2 of cells and 8,106 um2 of macros at six multipliers need a core of
30,607 um2. With the 1.4 to 1 outline and a margin of 2.16 um (a whole number of rows and of M4
tracks), and both sides rounded up to the grid, the die is 212.436 x 151.740 um (32,235 um2) and
the core 208.116 x 147.420 um (30,680 um2). The figures come from the floorplan of the closure run.
The frozen RTL at eight multipliers had a die of 215.838 x 154.170 um (33,276 um2), which stays the
largest outline that the block may take. From release 1.2 the floorplan holds the die at
212.436 x 151.740 um, since the chip keeps the abstract and pins of 1.0, and the smaller 1.2 netlist
(7,149.5 um2 of cells) starts at 49.7% utilization, the release 2.0 netlist (7,300.6 um2) at 50.2%.
That misses the 52% target. The miss is listed among the open items of sign-off, because meeting it
means a smaller outline and an abstract that the chip does not have.

Signals are routed on M1 to M7. A third of the M7 tracks is kept free for node buses crossing the
block, as evenly spaced vertical corridors. M8 and M9 carry only the power grid, and the M9 straps are
the block's supply pins. Static drop is at most 3% on each rail, counting 4 mW for each 256x128
macro, 2.5 mW for each 256x64 and 1.5 mW for each 128x64.

Clocking
--------

The core tree starts at the south pin, with the SRAM clock pins on the register tree, one buffer
stage ahead of the registers round them (see Power and hold recovery). Each lane has a
small tree inside its fence. Every tree's insertion delay is at most 350 ps and its skew at most
80 ps. The core port registers at the east and west edges are held within 25 ps of their mean
arrival at SS and FF, since sign-off counts port budgets from that mean and allows 30 ps at most.
After the tree is built, the port registers more than 12 ps ahead of the mean get a buffer in front
of their clock pins, one for the early registers of each leaf. The Gray buses are balanced as given
under Clock domain crossings. Flops are LVT and clock buffers SLVT, which keeps the insertion delay
and with it the OCV share of each path low. SLVT is kept to at most 35% of the cells.

Timing is set up at SS (0.63 V, 100 C) with 5% OCV (10% on the typical-only SRAM views) and 30 ps of
setup uncertainty (150 ps on ``cfg_clk``), and hold at SS and FF with 8 ps.

Power and hold recovery
-----------------------

Release 1.2 keeps the function, die, pins and corridors of 1.1 and takes back power and hold
buffers. Each change below starts from a measurement of the 1.1 block, made by a script of the
project and kept as a report excerpt under ``runs/``.

On the workload at TT the 1.1 block takes 94.9 mW: 58.6 mW in the macros, 15.1 mW in the 11,460
flops, 13.0 mW in the clock tree and 8.0 mW in other logic (``make power-report``). A flop that holds
its value still takes about 1.25 uW in its clock pin, and five register banks of 384 to 1,152 flops
change in 0.3% to 4% of cycles. Its routed block holds 4,945 hold buffers, 7.7% of the cells. Before
any hold repair, at FF with placement estimates (``make hold-slack`` on the tree stage's database),
the endpoints below 15 ps of slack were 22 shift steps on one leaf, 1,855 steps to a leaf that
arrives later and 1,093 to one that arrives no later, 567 SRAM input pins and 392 paths from input
ports. 351 SRAM input pins and 370 input port paths were below zero.

Clock gating
~~~~~~~~~~~~

Register banks that are loaded one entry or slot at a time, and hold their value otherwise, are
clocked through ``hxe_clock_gate``, one gate per entry or slot. Their flops are written without an
enable, so the hold multiplexer goes and the gate carries the function. The gate's test enable is
``scan_en``, so shift clocks every flop. Port registers and the Gray pointer launch and capture flops
stay on ungated leaves.

The tree builder treats the gates as sinks of a tree of their own, delays that tree with buffers to
the latest gated branch, and puts the register tree behind one more buffer. Below each gate it
builds a tree of 75 to 130 ps at SS. On the first 1.2 tree that gave an insertion delay of 381 ps at
SS against the limit of 350. The flow builds the tree with the gates as ICGx4, which drive the tree
below them faster than the ICGx1 of synthesis (up to 49 ps at SS), and then takes the register
tree's extra buffer and the delay buffers out. At the tree stage that gave 346.8 ps of insertion
and 50.7 ps of skew at SS, with the port registers within -9.8 and +9.4 ps of their mean.

With the delay buffers out, each gated branch reaches its flops as early as its gate's place in the
tree allows: from 297.5 to 342.7 ps at SS on their means, against a median of 322.3 ps for the
ungated registers. Flops on the early branches launched into the SRAMs and into ungated flops well
ahead of the clock that captured them. After the tree, a branch whose mean is more than 10 ps
ahead of that median gets a BUFx2 (LVT) in front of its gate, one more each round for up to three
rounds (``flow/gated_branches.tcl``, report ``gate_balance.txt``). On the 1.2 tree that put 13
buffers on 13 gates and brought every gated mean within -8 and +19 ps of the median.

On the first 2.0 tree the four reconstruction gates of 192 flops each, with four tree levels below
them, reached their flops 36 ps after the median and set the core insertion delay (351.6 ps at SS
on the routed block). So a branch more than 20 ps after the median first moves its gate's clock pin
to the net above the gate's tree buffer, one stage earlier, and the delay buffer rounds then take
back what that move overshoots. On the 2.0 placement three of those gates moved, and the latest
register clock pin at the tree stage went from 357.9 to 341.3 ps at SS.

SRAM clocks
~~~~~~~~~~~

The SRAM views give a flat 50 ps hold time at every corner, from a typical view. A flop launching
into an SRAM on the same clock arrival has about 20 ps of clock to output and wire at FF, so in
1.1 each SRAM input needed two or three hold buffers. Each SRAM clock pin gets a buffer of its own
beside the pin, first driven from the net two levels above the nearest register leaf. Nets that
drive only clock gates are no candidates. They hang two or three buffers below the root, and on the
first 2.0 tree they put two SRAM buffers on the root net, 120 ps ahead of the rest, for a core skew of
182.0 ps at SS. A source on the root or port net stops the stage. On the 1.1 block and on
the first gated block that still left the SRAMs among the latest sinks of the tree, since the SRAM
buffer drives the macro's clock pin and its wire. After the tree and the gated branch balance, each
SRAM buffer moves up the register tree one buffer at a time, each round timed again, until its SRAM
arrives 40 ps (SS, late) ahead of the earliest register that launches into it, and no more than 70 ps
ahead of the latest register clock pin, which keeps the core tree's 80 ps skew limit; a move past that
floor is taken back, and an SRAM that still ends ahead of the floor stops the stage
(``flow/sram_clocks.tcl``, report ``sram_clocks.txt``). Paths into the SRAMs had
at least 219 ps of setup slack at SS in 1.1 and lose what the SRAM gains; read paths gain it.

Scan order by leaf
~~~~~~~~~~~~~~~~~~

After the tree is built, each chain keeps its flops, ports and clock domain and is stitched again:
leaves from the latest mean arrival to the earliest, and the flops of a leaf by nearest neighbour.
Leaves whose arrivals lie within 2 ps of the first of a group are taken as one group and visited by
nearest neighbour. A strict order by arrival sent the core chains back and forth across the die,
with 90 mm of scan wire against 36 mm for the placement order, while groups of 2 ps gave 25 mm, with
about 200 steps a core chain to a leaf at most 1.9 ps later at SS. The shift hold margin covers that.

Restitching moves only scan inputs and the path from the last flop to the scan output. Where that
path runs through a buffer that also drives logic, the buffer stays on the old last flop and the
first element of the path that carries nothing else moves instead; an inverter that also drives
logic stops the stage. In the first 1.2 release run the path of a configuration chain ran through a
slew buffer that also fed the logic of its last flop, ``u_cfg.request_address[3]``; the buffer was
moved to the new last flop, and sign-off's equivalence check found ``u_cfg.access_address[3]`` fed
from ``u_cfg.request_wdata[7]`` (review finding G8). The stage now records, for every logic input
pin, its source through buffers before restitching, and stops if any pin's source has changed after
it. On that run's tree database the check passed on 100,818 pins with the fix, and stopped on that
one pin with the old choice of the moved path.

Hold margins
~~~~~~~~~~~~

Hold is repaired once, at global route, after setup repair and power recovery. The tree stage no
longer repairs hold on placement estimates. The margins come from the hold slack that the 1.1 block
lost at FF between stages (``make hold-loss``):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Loss, global route to routed extraction (p99.9)
     - Margin at global route
   * - shift steps
     - 2.7 ps on one leaf, 4.8 ps to an earlier leaf, 5.4 ps to a later one
     - 7.5 ps
   * - other flop inputs and input ports
     - 5.2 ps and 5.7 ps
     - 8 ps
   * - SRAM inputs
     - 10.1 ps
     - 20 ps

Each margin at global route is the loss plus 2 ps, rounded up: the margin of the 1.1 ECO stage,
whose held reroute moved hold slack by 1.1 ps at most. SRAM inputs are to keep 8 ps at FF after
routing, since their hold times come from a typical view, so their margin adds those 8 ps and the
2 ps to the loss. The flow gives it as 12 ps more hold uncertainty on the SRAM clock pins during
repair, and the ECO stage as 8 ps more. Shift paths are repaired first, then the other paths with
the scan input checks disabled.

On the 1.2 block the loss from the end of global route to the routed extraction was larger than on
1.1: at p99.9, 16.6 ps at input ports, 12.3 ps at other flop inputs, 17.8 ps on shift steps to an
earlier leaf and 19.1 ps at SRAM inputs, where the gated branches and the SRAM clock buffers sit on
clock nets whose estimates differ most from the extraction. Margins that covered this would add
hold buffers on thousands of endpoints for the few dozen that fall under zero, so the ECO stage
repairs those on the extraction, with an 8 ps margin (Routing without a late repair).

The ECO stage's route of the whole block moves hold slack again, and on the 1.2 release block it
left 30 endpoints under 2 ps at FF with the SRAM clock pins at their 8 ps more: gather registers fed
from the AXI read data at -1.8 ps at worst, and SRAM inputs at +7.1 ps without the 8 ps. A last
stage after the ECO (``flow/hold_swap.sh``) closes these without touching a wire. At FF it lists the
LVT and SLVT logic cells on the worst hold path of each endpoint under 2 ps (SRAM clock pins at 8
ps more). At SS it moves each one that keeps more than 50 ps of setup slack to the RVT cell of the
same footprint and pins. The ECO stage's extraction therefore stands, and rounds repeat until no
cell is left to try, four at most. In the release run one round moved 30 buffers and left 4
gather endpoints at +0.4 to +1.8 ps in the flow's timing, with setup at SS unchanged at +37.9 ps, and
the SRAM inputs then kept +10.7 ps at FF (``make macro-report``). An endpoint whose path holds only RVT cells and registers is left as it is. Sign-off reads
the input ports at FF a few ps better than the flow does (+1.6 ps against -1.8 ps on the same path
before the swap).

The same route can also take setup from paths that hold RVT cells. In the release 2.0 run it left
``staple_data[260]`` at +6.1 ps at SS in the flow's timing, through an RVT NOR2 and AO21 behind a
select flop with 71 loads, against the release goal of +25 ps, which sign-off reads up to 4.7 ps
lower at the output ports. A stage after the hold stage (``flow/setup_swap.sh``) mirrors it: at SS it
lists the RVT logic cells on the worst path of each endpoint under 30 ps, and at FF it moves each one
that keeps more than 10 ps of hold to the LVT cell of the same footprint and pins. In that run one
round moved 34 cells and raised setup at SS to +33.7 ps, with hold at FF unchanged at +4.2 ps.

Vt recovery
~~~~~~~~~~~

After setup repair, global route moves each SLVT cell whose outputs keep more than 60 ps of setup
slack at SS to the LVT cell of the same footprint, and setup repair then mends any path that the
swaps took below its margin. The clock network's cells, the SLVT tree buffers and the clock gates,
are held out, since their delay sets the insertion delay and the port window. Cells are not
downsized: ``repair_timing -recover_power`` keeps no setup margin, and on the 1.2 netlist it took the
worst setup slack at global route from 47.5 to 24.0 ps for 0.1% of the cell area.

Clock wires at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route, and the ECO and metal-only routes after it, weigh wire resistance
(``global_route -resistance_aware``). Without it, on the first gated block, one trunk net of the core
tree took a route whose resistance gave 72 ps of slew at the next buffer, and with global-route
parasitics the latest register clock pin read 385.7 ps at SS, the median 334.0; the same tree routed
with resistance weighed read 331.2 and 311.9. Setup is repaired at global route with a 40 ps margin
against the release's goal of +25 ps at SS: at 15 ps the first gated block stopped at +20.9 ps, and
in the first 1.2 release run the extraction of the routed block read 11.5 ps less than the end of
global route (+19.6 ps against +31.1 at a 30 ps margin). On the gated block the hold buffers, their
legalization and the route of the nets that they touched then took setup from 38.9 to 16.2 ps, on
paths whose cells did not move. Setup is therefore repaired again after the hold repair, in the
closing rounds below.

Spare cells and metal-only changes
----------------------------------

From release 1.1 the block is laid out so that a fix of a few gates can be made by changing metal
and vias only. Three things serve that: spare cells in every unit's region, a revision register
that software can read and a metal change can set, and a scripted procedure that maps a changed RTL
onto the spares and routes only the nets it touches.

Revision register
~~~~~~~~~~~~~~~~~

REVISION (register 0x07, given in the interface specification) holds the base-layer revision in
bits 15:8 and the metal revision in bits 7:0. It counts silicon revisions, not block releases. Every
release before the chip's tape-out is one silicon revision, so release 1.2, which changes every base
layer, still reads 0x0101, the first metal-only change on the taped-out release reads 0x0102, and
release 2.0, the second set of base layers, reads 0x0201, and release 3.0, the third, reads 0x0301.
Each bit is an instance of ``hxe_revision_bit``,
which holds a tie-high and a tie-low cell and connects the one of its value to the read
multiplexer. Both cells are kept in synthesis, so no constant is folded into the multiplexer. The
flow places the free cell beside the driving one and marks both dont_touch. A metal change moves
the bit's net from one cell's output to the other's.

Spare groups
~~~~~~~~~~~~

Spares come in groups. A group holds the cells of a small fix:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per group
   * - two-input NAND
     - NAND2x1
     - 2
   * - two-input NOR
     - NOR2x1
     - 2
   * - inverter
     - INVx1
     - 2
   * - buffer
     - BUFx2, BUFx4
     - 1 each
   * - AND-OR
     - AO21x1
     - 1
   * - exclusive OR
     - XOR2x2
     - 1
   * - two-input multiplexer
     - AO22x1, with one of the group's inverters on the select
     - 1
   * - scan flop
     - SDFHx1
     - 1
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1
     - 1 each

The kit has no two-input multiplexer cell, so AO22 stands in. A group takes 1.443 um2. Every gate
input and the flop's D are tied to the group's tie-low cell, and gate outputs are left open. Gates
and ties are dont_touch.

A spare flop must serve a fix by metal only and must not break scan. It is a scan flop clocked from
its domain's port net before the tree is built, so the tree builder gives it a leaf like any other
sink, and it takes ``scan_en`` and joins its domain's chain. It is not dont_touch, because the tree
builder stops on a dont_touch sink. Once used, it is a flop that the chain already reaches. The
spare flops count as sinks in the insertion delay, the skew and the core port-register window.

Groups go to each region in proportion to its unit's cells (the synthesis by unit under Floorplan),
130 groups in all, about 2% of the standard-cell area. A region's share is rounded to whole groups,
and each lane gets four so that it holds two spare flops of each of its clocks. In a region, the unit's named cells are
ordered in a serpentine over bands of 10.8 um and cut into equal runs, and each group is placed at
the middle of its run and then legalized. The lane fences hold logic of the lane clock and the core
clock, so their groups alternate between the two, and so do the register port's between
``cfg_clk`` and ``core_clk``. A spare inside a lane fence joins the fence, so that legalization keeps
it there.

.. list-table::
   :header-rows: 1

   * - Region
     - Unit
     - Groups
     - Flop clocks
   * - lane0 to lane3
     - lane receive, each lane's fence
     - 4 each
     - 2 lane clock, 2 ``core_clk``
   * - flit_rx0, flit_rx1
     - flit receive with deskew
     - 9 each
     - ``core_clk``
   * - gather
     - gather and rounding
     - 20
     - ``core_clk``
   * - flit_tx0, flit_tx1
     - transmit and replay
     - 6 each
     - ``core_clk``
   * - reconstruct
     - reconstruction
     - 46
     - ``core_clk``
   * - corner_order
     - corner ordering
     - 11
     - ``core_clk``
   * - cfg
     - register port
     - 7
     - 3 ``cfg_clk``, 4 ``core_clk``

So the block holds 260 NAND2, 260 NOR2, 260 INVx1, 130 each of BUFx2, BUFx4, AO21, XOR2, AO22 and
scan flops, and 130 tie cells of each value, 187.6 um2 in all. The starting utilization counts the
design's own cells only. Spare instances are named ``spare_<region>_<group>_<kind>``
(``spare_gather_07_nand2_1``), and ``make spare-report`` gives the counts and the area placed in each
region from the routed database.

Abstract
~~~~~~~~

The outline, every pin's place, layer and shape, and the M7 corridors stay as in release 1.0, so the
chip takes the 1.1 abstract in place of the 1.0 one. The 1.0 abstract's obstructions followed the
block's own shapes, so the chip could route M7 through a gap that a later metal change of the block
needs. The 1.1 abstract obstructs M1 to M7 over the whole block but the M7 corridors and pin access,
and M8 over the whole block, so the chip routes over the block in the corridors only. ``make
abstract-check`` compares the LEF with the pin table of the 1.0 abstract and fails on any gap in
those obstructions.

Routing without a late repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0, global route repaired slew and capacitance before hold, and the hold buffers and
their legalization lengthened nets after it. One net came out of detailed routing over the slew
limit, and the ECO stage then routed the whole block again. Global route now repairs setup and hold
first and legalizes what the repairs added or resized, with every other cell locked. In the first
1.2 release run that legalization left every cell free: cells moved up to 91.9 um, the wire
length grew 3%, setup fell from 43.5 to 6.9 ps and hold from 7.5 to 0.8 ps, and the stage ended
below its own hold margin, so that the extraction read -3.5 ps and the ECO stage had to repair a
routed block. With the unchanged cells locked, the second release run still read +7.1 ps of setup
and +5.3 ps of hold after that legalization and route, with 13 nets over the slew limit at its
15% margin. The stage then runs closing rounds: each repairs slew and capacitance at a 15% margin,
then setup, then hold, on the parasitics of the last route, legalizes what it changed among locked
cells and routes their nets again. A buffer legalized among locked cells can land a few sites away
and need another round, so the rounds repeat until one changes no cell, eight at most, and the stage
warns if the last still changes a cell. In the second release run the first round buffered those
13 nets with 24 buffers, added 3 hold buffers and resized 3 cells, which brought setup to +42.1 ps
and hold to +7.5 ps, and the second changed nothing. The stage thus ends with its margins met on its own final
route. The extraction of the routed block still reads a few dozen endpoints under zero, since the
loss from global route to the extraction is larger than the margins at those endpoints (Hold
margins), and the ECO stage repairs them.

Where the extraction of the routed block still reads a net over the slew or capacitance limit, the
ECO stage buffers that net. A driver that is itself over the limit gets a BUFx4 beside it, and
otherwise a BUFx6f at the centre of the loads lying at least as far from the driver as the nearest
load over the limit drives those loads. The stage's ``repair_design``, which judges placement
estimates, and its setup and hold repair follow. Unchanged cells stay locked, and the stage reports
the cells added, resized and moved and the nets whose pins changed or moved. It then routes the
whole repaired block again with the detailed routing stage's threads and rounds: every net whose
pins stayed in place follows the guide it was first routed from, and the nets with new or moved pins
take theirs from a global route of the whole repaired block. Away from the repair the router thus
meets the problem it solved in detailed routing. The power grid is kept as designed: a marker
against a supply shape is routed again like any other, and the stage fails if the router leaves a
marker (review finding V2). A final extraction reports the pins over the slew or capacitance limit.

Until release 1.2 the stage routed only the nets round the repair, with every other wire held as
in the metal-only procedure below, in rounds judged by the router's checker on the whole block. On
the 1.1 block that took five rounds and 100 minutes, against 60 for a whole route. On the first 1.2
release run's block it took six rounds and 101 minutes and still left an end-of-line marker that
only the check of the whole block read, while detailed routing of the whole block had taken 20
minutes with no marker (review finding G6).

Metal-only ECO procedure
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change starts from a signed-off routed database and a changed RTL. The RTL change,
and any change to the testbench's expected values, is a patch under ``eco/``, applied to a copy of
the sources, so that the signed-off design still builds from its own sources. The steps are make
targets:

#. Synthesize the patched copy with the flow's synthesis script.
#. Compare the new netlist with the database register by register and find the registers whose
   fan-in cone changed. Register names match between the two, gate and net names do not.
#. Map the changed cones onto spare cells and tie cells of the register's own region. No cell is
   added, removed, moved or resized, and the fill stays as it is. Timing repair inside the change
   may use spare buffers only. ``eco/cones.py`` maps a load pin that moves from one existing cell to
   another (a revision bit's tie cells) and stops on any other difference, which then has to be
   mapped onto spares by an edit list written by hand. A new register needs a spare flop of its own
   clock, and a new crossing cannot be made in metal, since there is no spare synchronizer.
#. Route only the changed nets. Every other net, the clock trees and the power grid are held as
   fixed special wiring in a scratch session read from the DEF, and the new wiring is spliced back.
   The detailed router on the whole block would route every net again and move neighbours and clock
   trunks. Every pin gets at least eight access points, so that a pin whose nearest access lies on
   the track of a held wire's end can be reached from another (review finding G9). A changed net
   loses all its wires, so a tap takes the net with the fewest loads that carries the signal.
#. Check the window of the changed nets on the spliced database with the router's checker, against
   the start in the same window. The router does not see corner spacing against held special
   wiring, so each marker that the start lacks becomes a keepout of one and a half tracks round it
   on its layer, and the changed nets are routed again, in up to four rounds (review finding Q6).
#. Write the GDS and the views, and sign the change off with its own configuration, a variant of
   ``hxe`` with the same limits, which points at the patched copy's design description and the new
   netlist, and whose ``[frozen]`` table keeps the base layers, the pins and the outline of the
   start database.

A change starts from the database that made the hand-off GDS of the release it changes. A rebuild
of that release may stand in for it only when a frozen comparison of netlist, placement, base layers
and wires finds the two identical (``signoff/hxe_base_1_2.toml``), because an edit list names
generated cells and nets that fit one database only. Where that database is gone, a rebuild from one
clean checkout at one commit becomes the base of record, and the run record says so.

Spares are chosen from the groups nearest the logic that the change joins, and for each pin that the
metal-only route can reach past the held M1 and M2 wiring (review finding E11). The route stops on a
pin that it cannot reach, and the edit list then takes another spare of the group or of the next one.

Release 1.2.1 is the first such change with a function. It adds ``ERRORS.START_IGNORED`` and sets
REVISION to 0x0102 on the 1.2 layout (``eco/revision_1_2_1.patch``). The cone comparison stops on the
added register, so the edit list ``eco/revision_1_2_1.tcl`` is written by hand. The register is the
spare flop of configuration group 01, on the ungated root of ``core_clk`` like the other ERRORS flops
and on its chain. Its set, clear and synchronous reset take five gates of configuration group 02 and
three of group 01, and the read multiplexer gains its bit through two gates of flit receive group 04,
the group nearest the multiplexer's flop. The two REVISION bits move between
their tie cells as in the earlier trial, which did only that. Release 2.0 carries the change in its
base layers, so the procedure's make targets and scripts are outside the build from 2.0 and run at
``aa3ea52`` on the 1.2 sources.
