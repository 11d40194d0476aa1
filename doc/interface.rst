Mooneye-HXE interface specification
===================================

This is what is seen at the ports and registers of ``hxe``. The line format, the link protocol and
the arithmetic are given in the Mooneye-HXE specification, which this document relies on.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``laneN_clk`` (N 0 to 3)
     - in
     - 1
     -
     - recovered receive clock of lane N
   * - ``laneN_rst_n``
     - in
     - 1
     -
     - reset of lane N, active low
   * - ``laneN_rxd``
     - in
     - 16
     - ``laneN_clk``
     - received word, bit 15 earlier, arbitrary bit alignment
   * - ``laneN_txd``
     - out
     - 16
     - ``core_clk``
     - transmitted word, one a cycle, zero while the core is in reset
   * - ``axi_ar*``
     - out / in
     -
     - ``core_clk``
     - AXI4 read address channel: ``arvalid``, ``arready``, ``arid[3:0]``, ``araddr[39:0]``,
       ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
   * - ``axi_r*``
     - in / out
     -
     - ``core_clk``
     - AXI4 read data channel: ``rvalid``, ``rready``, ``rid[3:0]``, ``rdata[511:0]``,
       ``rresp[1:0]``, ``rlast``
   * - ``staple_valid``, ``staple_ready``
     - out, in
     - 1
     - ``core_clk``
     - staple stream handshake
   * - ``staple_link``
     - out
     - 1
     - ``core_clk``
     - link that the staple link came from
   * - ``staple_data``
     - out
     - 288
     - ``core_clk``
     - reconstructed gauge link, 18 reals of Q1.14
   * - ``corner_valid``, ``corner_ready``
     - out, in
     - 1
     - ``core_clk``
     - corner stream handshake
   * - ``corner_data``
     - out
     - 192
     - ``core_clk``
     - compressed edge-region link, 12 reals of Q1.14
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1
     -
     - register port clock and its reset, active low
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - ``cfg_clk``
     - register request
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``cfg_clk``
     - register response
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset (also the AXI port's ARESETn)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - chain's own clock
     - scan chains (chain to clock mapping in the specification)

Streams
-------

``staple_*`` and ``corner_*`` follow the usual valid and ready rules. A transfer happens at a
``core_clk`` edge with valid and ready both high. Once valid is high, it and the data stay unchanged
until the transfer. Valid falls at the edge at which the core enters reset, whatever ready is, and
the link that was offered is lost with the rest of the core's state.

On the staple stream each link's face links leave in position order, and the two links take turns
when both have one waiting. On the corner stream edge-region links leave in release-position order
0, 1, 2 and so on up to ``CORNER_COUNT - 1``. A position that a link's exchange never brought,
because the link went Down during it, leaves as a link whose twelve reals are all 0x8000
(specification, Corner ordering).

AXI4 read manager
-----------------

Every read is one 64-byte beat: ``arlen`` 0, ``arsize`` 6, ``arburst`` 1 (INCR), ``araddr`` bits 5:0
zero, ``arid`` = {3'b000, link}. Reads of one link come back in order. ``axi_rready`` is high out of
reset and falls only while the beat buffer is nearly full. ``rlast`` is expected high on every beat
and is not checked. An ``rresp`` other than OKAY sets ``ERRORS.AXI_RESPONSE`` and the beat is used as
it came. ``axi_arvalid`` and ``axi_rready`` fall at the edge at which the core enters reset, two
edges after ``core_rst_n`` falls. The interconnect is reset by the same pin.

Register port protocol
----------------------

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and keeps all four
unchanged until it sees ``cfg_ack``. ``cfg_ack`` is high for exactly one ``cfg_clk`` cycle, and in
that cycle ``cfg_rdata`` holds the read data (zero after a write). A write has been performed in the
register file when ``cfg_ack`` rises. The cycle after ``cfg_ack``, ``cfg_req`` high starts a new
request. ``cfg_rdata`` is zero whenever ``cfg_ack`` is low.

The port takes ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` in the cycle in which it takes the
request. Should they change before ``cfg_ack``, the request is still performed as taken, also while
it waits for the core to leave reset. A request raised while the port is idle is taken at the first ``cfg_clk``
edge at which ``cfg_req`` is high. A request raised in the cycle after ``cfg_ack`` is taken once the port
has seen the core's acknowledge of the previous request fall, which at the rated clocks is the second
``cfg_clk`` edge at which ``cfg_req`` is high.

A request cut short by ``cfg_rst_n`` may or may not be performed. No access starts while
``cfg_rst_n`` is low or within two core cycles after it rises, so when ``core_rst_n`` and
``cfg_rst_n`` are asserted together every register reads its reset value afterwards.

Accesses are 32 bits wide. ``cfg_addr`` is a register number, not a byte address. A write to a
read-only or unused register is ignored, and a read of an unused register returns zero. Unused
bits of a register read as zero.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x48584531
     - block identifier
   * - 0x01
     - CONTROL
     - WO
     - 0
     - bit 0 START: starts an exchange on both links (reads as 0)
   * - 0x02
     - STATUS
     - RO
     - 0
     - see below
   * - 0x03
     - ERRORS
     - RW1C
     - 0
     - sticky error flags, a 1 written clears the bit
   * - 0x04
     - REPLAY_TIMEOUT
     - RW
     - 2048
     - bits 15:0, core cycles without acknowledgement progress before a replay
   * - 0x05
     - CORNER_COUNT
     - RW
     - 0
     - bits 11:0, release positions in an exchange
   * - 0x06
     - LANE_FILL
     - RO
     -
     - bits 8n+4:8n, read-side fill ``fill_r`` of lane n
   * - 0x07
     - REVISION
     - RO
     - 0x00000301 (0x00000101 before 1.2.1, 0x00000102 on 1.2.1, 0x00000201 on 2.0)
     - bits 15:8 base-layer revision, bits 7:0 metal revision (see below)
   * - 0x10 + 0x10 L + 0x0
     - TX_ADDRESS_LOW
     - RW
     - 0
     - byte address bits 31:6 in bits 31:6 (bits 5:0 read as zero)
   * - 0x10 + 0x10 L + 0x1
     - TX_ADDRESS_HIGH
     - RW
     - 0
     - byte address bits 39:32 in bits 7:0
   * - 0x10 + 0x10 L + 0x2
     - TX_STRIDE
     - RW
     - 0
     - bits 31:6, byte step between links of a row
   * - 0x10 + 0x10 L + 0x3
     - TX_ROW_LENGTH
     - RW
     - 0
     - bits 11:0, links in a row (0 is taken as 4096)
   * - 0x10 + 0x10 L + 0x4
     - TX_ROW_STRIDE
     - RW
     - 0
     - bits 31:6, byte step between rows
   * - 0x10 + 0x10 L + 0x5
     - TX_COUNT
     - RW
     - 0
     - bits 11:0, links sent in an exchange
   * - 0x10 + 0x10 L + 0x6
     - RX_COUNT
     - RW
     - 0
     - bits 11:0, links received in an exchange
   * - 0x10 + 0x10 L + 0x7
     - RX_FACE_COUNT
     - RW
     - 0
     - bits 11:0, leading positions that are face links
   * - 0x10 + 0x10 L + 0x8
     - CORNER_BASE
     - RW
     - 0
     - bits 11:0, release position of edge index 0
   * - 0x10 + 0x10 L + 0x9
     - CORNER_BLOCK
     - RW
     - 0
     - bits 11:0, edge links in a block (0 is taken as 4096)
   * - 0x10 + 0x10 L + 0xA
     - CORNER_STRIDE
     - RW
     - 0
     - bits 11:0, release positions from one block to the next
   * - 0x10 + 0x10 L + 0xB
     - CRC_ERRORS
     - RO, write clears
     - 0
     - bits 15:0, flits that failed their CRC while the link was up, saturating
   * - 0x10 + 0x10 L + 0xC
     - REPLAYS
     - RO, write clears
     - 0
     - bits 15:0, replay requests, saturating: every timer expiry and every NAK that is not ignored,
       also when several wait for one link boundary (with ``REPLAY_TIMEOUT`` 1, about four for each
       replay seen on the line)

L is the link, 0 or 1, so link 0's registers are at 0x10 to 0x1C and link 1's at 0x20 to 0x2C.

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - link n is Up
   * - 5:2
     - lane n's read side is running
   * - 7:6
     - link n is aligned (deskew)
   * - 9:8
     - link n's transmit side is done
   * - 11:10
     - link n's receiver has reached ``RX_COUNT`` with links it accepted (reads 0 from a core reset
       until the first START, even with ``RX_COUNT`` 0, and after a fill)
   * - 12
     - the corner release has reached ``CORNER_COUNT`` (reads 0 from a core reset until the first
       START, even with ``CORNER_COUNT`` 0). The last links read from the store may still wait for
       ``corner_ready``, and they leave before any link of the next exchange
   * - 14:13
     - link n's receiver is armed
   * - 16:15
     - link n has transmit links unacknowledged or reads outstanding (START is ignored while set)

REVISION tells software which silicon revision it runs on. Bits 15:8 count base-layer revisions and
bits 7:0 metal revisions, both from 1. Block releases before the chip's tape-out are one silicon
revision and read 0x00000101, the first metal-only revision after it reads 0x00000102, the second
base-layer revision reads 0x00000201 and the third 0x00000301. Bits 31:16 read as zero. A metal-only change can set any of bits 15:0 either way,
because each bit comes from its own tie cell with a cell of the other value placed beside it.

.. list-table:: Revisions
   :header-rows: 1

   * - REVISION
     - Release
     - Change seen by software
   * - 0x00000101
     - 1.0 to 1.2
     - none (ERRORS bits 31:7 read as zero)
   * - 0x00000102
     - 1.2.1, metal-only on the 1.2 base layers
     - ERRORS bit 7, START_IGNORED
   * - 0x00000201
     - 2.0, new base layers
     - START_IGNORED as on 1.2.1, and ERRORS bits 9:8, LINK_DOWN. ``TX_COUNT`` is taken at START. A
       core reset of either end ends the exchange on the link at both ends. A replayed copy of an
       accepted link draws no NAK, and at most 64 links are in flight. The replay timer acts on a
       ``REPLAY_TIMEOUT`` written below its count. ``core_rst_n`` is at least 20 ns long.
   * - 0x00000301
     - 3.0, new base layers
     - A receiver whose link goes Down during an exchange fills the rest of it, and the corner
       stream carries a link of twelve reals 0x8000 for each position that never came (specification,
       Corner ordering). STATUS bits 11:10 stay clear after a fill.

Software that uses START_IGNORED reads REVISION first. On 0x00000101 the bit reads as zero, so a
zero there cannot tell a START that was taken from one that was ignored, and STATUS bits 16:15 must
be read before each START as before.

.. list-table:: ERRORS
   :header-rows: 1

   * - Bit
     - Field
   * - 0
     - SATURATED: a real saturated in rounding (infinity included)
   * - 1
     - NAN: a real was NaN
   * - 2
     - AXI_RESPONSE: a read returned an error response
   * - 6:3
     - LOCK_LOST: lane n lost lock or its buffer overflowed or underflowed after running. Both lanes
       of a link count as lost when it drops their lock after 8 flits failed CRC in a row or at the
       third even-lane frame start that passed unpaired. A lane reset does not set it.
   * - 7
     - START_IGNORED: a write of 1 to CONTROL.START was ignored because a link was busy (STATUS
       bits 16:15). Present from REVISION 0x00000102, zero on 0x00000101.
   * - 9:8
     - LINK_DOWN: link n went from Up to Down because the far end was reset, which ended the exchange
       on that link if one was running (specification, Link initialisation). Present from REVISION
       0x00000201.

The busy state that decides a START is the one in the core cycle in which the write is performed
in the register file. Each write of 1 to CONTROL.START therefore has exactly one outcome: an
exchange starts, or START_IGNORED is set. This holds also for a START in the cycle in which the
last acknowledgement of an exchange makes its link idle. A link's last read always ends before
that, because a link stays in the transmit window from its read until it is acknowledged, so a
START around the last read is ignored. A START write and an
ERRORS write are separate accesses, so a set and a clear of START_IGNORED never meet. The core
reset clears the bit and leaves both links idle, so the first START after it is taken. A
configuration reset alone keeps the bit, as it keeps the rest of the register file, and a START
cut short by it may or may not be performed, with either outcome.

Far-end reset
-------------

A core reset of the far end reaches a link's lanes when the far end's ``txd`` fall to zero, two
far-end cycles after its reset pin falls, plus the line delay. Our lanes keep their lock until the
next boundary of their own framing. There they find either zeros or a frame of the restarted far
end, which starts wherever its reset ended, so they lose lock unless that frame happens to start on
the boundary. A flit never straddles a frame, so only flits of the one frame in which the reset
arrives can fail. Flits of the restarted far end that fall in step with our flit slots before the
boundary pass, and its first INIT takes the link Down.

From the far end's reset on, the receiver of that link therefore sees only the events below, and the
other link sees none of them. When the link goes Down during an exchange, the receiver then fills
the rest of it (specification, Corner ordering).

.. list-table::
   :header-rows: 1

   * - Event
     - Count
     - When
   * - CRC failure, counted in ``CRC_ERRORS``
     - at most 256, the flits of one frame
     - within 1,050 core cycles plus the line delay after the far end's reset pin falls
   * - loss of lock, in ``ERRORS.LOCK_LOST``
     - at most once on each lane of the link
     - within the same window
   * - NAK for the first CRC failure
     - at most one, which the far end ignores because it is Down
     - within the same window
   * - NAK for a gap in sequence
     - at most one, only when our lanes lock again after the far end has sent data
     - when the lanes lock again
   * - ``ERRORS.LINK_DOWN`` of that link
     - once
     - when the far end's INIT takes the link Down
   * - any other NAK or error
     - none
     -

The window is the sum of 2 cycles for the far end to enter reset, at most a whole frame for the
rest of the frame (1,025.1 cycles on a lane clock 100 ppm slow), 19 cycles from the last word at the
pins to its checked flit at a fill of 9, and 2 cycles to the count, rounded up. The rule on
consecutive CRC failures under word lock in the specification usually ends the failures much
earlier, and the bounds hold either way.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - replay store of a link
     - transmitter read and writer store write in one cycle
     - the read goes first, the write takes the next free cycle
   * - halo ring of a link
     - receiver write and reconstruction read
     - the write goes first, the read waits a cycle
   * - corner store
     - two receivers' writes and the release read
     - link 0's write, then link 1's, then the read, each in its own cycle
   * - corner flags
     - START and a fill step of either receiver
     - START wins, and the step is not made
   * - AR channel
     - both links ready to read
     - they take turns
   * - staple stream
     - both links' face links ready
     - they take turns
   * - schedule registers
     - a register write while an exchange runs
     - the address generator and the placement step from their current values, so a change of a
       stride, a row length, a corner base or block, ``RX_COUNT``, ``RX_FACE_COUNT`` or
       ``CORNER_COUNT`` during an exchange or a fill gives undefined addresses and places for the rest
       of it. ``TX_ADDRESS`` and ``TX_COUNT`` are taken only at START, so a write of either
       takes effect at the next START. Software writes the schedule before START
   * - CONTROL.START
     - START while a link has transmit links unacknowledged or reads outstanding
     - ignored, and from REVISION 0x00000102 ERRORS.START_IGNORED is set
   * - ERRORS
     - a write of 1 to a bit and a new error in the same cycle
     - the bit stays set
   * - CRC_ERRORS, REPLAYS
     - a write and an increment in the same cycle
     - the count becomes 0
