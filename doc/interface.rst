Interface of srio_port
======================

``srio_port`` connects one x16 Serial RapidIO 2.x link to the fabric of the
baseband processor. It moves two 32-bit symbols per ``lclk`` cycle in each
direction between the PCS and two 128-bit AXI4-Stream ports, keeps the link
layer (ackIDs, acknowledgement, replay, recovery) itself, and takes its
configuration from a register ring. This page gives everything that is seen at
the ports and registers, so that you can verify the block from it.

The page describes release 1.6, a corrective revision of release 1.5 on new
base layers. It sends and checks RapidIO's control-symbol CRC-5, keeps the
last word of a packet that is followed at once by a refused one, and takes no
command or configuration in ``lclk`` at power-up that was not written.
Release 1.5 added a control bit that holds the link-request of each
initialization (``HOLD_INIT``), ended a packet cut by a link drop without an
error, and answered a link-request in the cycle of ``SET_INBOUND_ACKID`` with
the new ackID. Everything else behaves as in releases 1.3 and 1.4, which
behave alike. "Telling releases apart" lists what each release changes. Releases
1.1 and 1.2 differ from release 1.0 only in the number of fabric credits per
priority (four, where 1.0 has two) and in the value of ``ID``. Each rule that
the credit count moves is given below with the value of release 1.0 beside
it.

Ports
-----

Every port is synchronous to the clock given in the table, except the resets.
Scan ports are used only in shift mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``lclk``
     - in
     - 1
     - 
     - link clock, 1.25 GHz, from the SerDes transmit PLL
   * - ``fclk``
     - in
     - 1
     - 
     - fabric clock, 1.0 GHz, asynchronous to ``lclk``
   * - ``rclk``
     - in
     - 1
     - 
     - register-ring clock, 200 MHz, asynchronous to both
   * - ``lrst_n``, ``frst_n``, ``rrst_n``
     - in
     - 1 each
     - asynchronous
     - resets of the lclk, fclk and rclk domains, active low
   * - ``pcs_rx_data``
     - in
     - 64
     - lclk
     - two received symbols, slot 0 in bits 31:0 (earlier on the line), slot 1 in bits 63:32
   * - ``pcs_rx_kind``
     - in
     - 4
     - lclk
     - kind of each received slot, slot 0 in bits 1:0
   * - ``pcs_tx_data``, ``pcs_tx_kind``
     - out
     - 64, 4
     - lclk
     - two transmitted symbols and their kinds, same layout
   * - ``pcs_link_up``
     - in
     - 1
     - lclk
     - the PCS has aligned and deskewed all 16 lanes
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tuser``
     - in (``tready`` out)
     - 1, 1, 128, 16, 1, 2
     - fclk
     - packets from the fabric, ``tuser`` is the priority
   * - ``s_axis_credit``
     - out
     - 4
     - fclk
     - bit p high: a packet of priority p may start on ``s_axis``
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``
     - out (``tready`` in)
     - 1, 1, 128, 16, 1, 2
     - fclk
     - packets to the fabric, ``tuser`` is the priority
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 1, 1, 1, 16, 32
     - rclk
     - register-ring access arriving at this node
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 1, 1, 16, 32
     - rclk
     - register-ring access leaving this node
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - per chain
     - scan chains 0 to 7 on lclk, 8 and 9 on fclk, 10 and 11 on rclk

Symbols at the PCS
------------------

Each 64-bit PCS bus carries two symbol slots per ``lclk`` cycle. The kind of
slot ``s`` is ``pcs_*_kind[2s+1:2s]``. Cycle counts at the PCS name the
rising ``lclk`` edge at which a symbol is sampled: a symbol is on ``pcs_tx``
at edge n when the PCS samples it at edge n, and it is sampled at
``pcs_rx`` at edge n when the block samples it at edge n.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Meaning
   * - idle
     - ``2'b00``
     - no symbol, the PCS sends or has received its idle sequence
   * - control
     - ``2'b01``
     - a control symbol in bits 31:8 of the slot
   * - data
     - ``2'b10``
     - four packet bytes, the first on the line in bits 31:24
   * - error
     - ``2'b11``
     - the PCS decoded an invalid character in this slot

The PCS takes two slots every cycle and has no ready. A control symbol has the
layout of the RapidIO short control symbol used by the RapidIO serial testbench
with parallel symbols:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - stype0
   * - 28:24
     - parameter0
   * - 23:19
     - parameter1
   * - 18:16
     - stype1
   * - 15:13
     - cmd
   * - 12:8
     - CRC-5
   * - 7:0
     - zero when sent, ignored when received

The CRC-5 is RapidIO's. It uses the polynomial x^5 + x^4 + x^2 + 1 with the
register preset to ``5'b11111``, is run over bits 31:13, most significant bit
first, and then over one more zero bit, and has no final inversion. Bit 12 is
its most significant bit. A status symbol with ackID 0, buffer status
``5'b11111`` and stype1 NOP, for example, is ``32'h80FF_0F00``. The encodings of stype0, stype1, cmd and port status are the
RapidIO ones and stand in ``rtl/srio_pkg.sv``. The packet-not-accepted causes
are RapidIO's too (Receiving packets gives each); the receive side codes
three of them its own way, and the transmit side translates them as it builds
the symbol.

The block sends only these control symbols:

.. list-table::
   :header-rows: 1

   * - stype0
     - parameter0
     - parameter1
   * - packet-accepted
     - ackID of the packet
     - buffer status ``5'b11111``
   * - packet-retry
     - ackID of the packet
     - buffer status ``5'b11111``
   * - packet-not-accepted
     - zero
     - cause
   * - status
     - inbound expected ackID
     - buffer status ``5'b11111``
   * - link-response
     - inbound expected ackID
     - port status (OK)

and as stype1: start-of-packet, end-of-packet, stomp, restart-from-retry,
link-request with cmd input-status, and NOP. An acknowledgement and a delimiter
may share one control symbol. Control symbols can be placed in either slot and
may be embedded in a packet, between two of its data symbols. Idle slots may
also fall inside a packet. The receiver accepts all of these. Received
multicast-event, VC-status and reserved stype0 and stype1 values are ignored,
inside a packet or not.

Packets
-------

On the fabric a packet runs from its first header byte to its last payload
byte, with the ackID field zero and without CRC or pad. Byte ``k`` of a beat is
``tdata[8k+7:8k]`` and is valid when ``tkeep[k]`` is set. A packet starts at
byte 0 of a beat, ``tkeep`` is contiguous from byte 0 in every beat, and all
beats but the last are full. The length is even and lies between 8 and 272
bytes (one to 17 beats).

The first two header bytes are laid out as follows. Byte 0 holds the ackID in
bits 7:3 and a reserved bit in bit 2. The block sends the reserved bit as
the fabric gives it, so the fabric sets it to zero, and ``m_axis`` shows it as
zero with the ackID field. Bits 1:0 are carried unchanged. Byte 1
holds the priority in bits 7:6, the transport type ``tt`` in bits 5:4 and the
format type in bits 3:0. The destination ID is byte 2 when ``tt`` is
``2'b00`` and bytes 2 (high) and 3 (low) when ``tt`` is ``2'b01``.

On the line the block sends the same bytes in order, four to a data symbol, the
first in bits 31:24, with these additions:

- the ackID assigned at transmission in byte 0, bits 7:3;
- after the first 80 bytes of a packet longer than 80 bytes, the intermediate
  CRC-16 of those 80 bytes;
- after the last byte, the final CRC-16;
- two zero bytes of pad when the total is not a multiple of four bytes.

The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1, preset to ``16'hFFFF``,
most significant bit of each byte first, with no final inversion. The six
leading bits of byte 0 (ackID and reserved bit) are taken as zero. The
calculation continues over the intermediate CRC to the end of the packet. A
maximum packet of 272 bytes thus takes 276 bytes, 69 data symbols, on the line.

A received packet ends at the next delimiter (start-of-packet, end-of-packet,
stomp, restart-from-retry or link-request). Its last data symbol either ends
in the CRC (two data bytes, then the CRC) or holds the CRC and two zero bytes of
pad. The receiver takes the padded form when the last two bytes are zero and
the CRC checks at the half-symbol boundary, and the unpadded form otherwise. A
received packet must hold 8 to 272 bytes without CRC and pad and an even
number of bytes, or it is not accepted (cause: general error). A packet ended
by a link-request or a restart-from-retry is discarded without a response.

Link operation
--------------

Link initialization
~~~~~~~~~~~~~~~~~~~

While ``pcs_link_up`` is low, the block sends idle only and is not initialized.
Once it is high, the block sends a status symbol every 16 cycles. The link is
initialized when the block has received seven error-free status symbols in a
row (an error symbol or a bad CRC-5 restarts the count) and has sent at least
15 status symbols since the partner's first error-free one, as the RapidIO
serial testbench with parallel symbols expects in test case TC2, step 3. A
status symbol sent counts only while at least one error-free status has been
received since ``pcs_link_up`` rose and since the last error symbol or bad
CRC-5, so the block may send a few more than 15 after an error, never fewer.
It stays initialized until ``pcs_link_up`` falls or the lclk domain is reset. Once initialized, the block sends a status symbol whenever
256 cycles have passed without a control symbol sent.

Until the link is initialized, an error symbol or a control symbol with a bad
CRC-5 restarts the count of error-free status symbols, and so stops the count
of status symbols sent until the next error-free status arrives. The block
sends no packet-not-accepted for it and discards any received packet without
a response, as the RapidIO serial testbench with parallel symbols expects in
its test case TC2. A restart-from-retry received then returns a retry-stopped
input to normal and is otherwise ignored. Both counts restart when
``pcs_link_up`` falls. The block sends its status symbols every 16 cycles from
``pcs_link_up`` on; test case TC2 (steps 1 to 3) expects a slower rate before
the partner's first error-free status and a faster one after it, and this
difference is intended: the faster rate only shortens initialization.

Each time the link is initialized, the output side learns the partner's
expected ackID by a link-request (input-status) before it sends any packet,
once ``HOLD_INIT`` lets it (see Holding the initialization). The
link-response is taken as in error recovery. When its ackID lies in the
window, from the oldest outstanding ackID up to the next outbound one, every
packet before it is released, counted in ``TX_PACKETS`` and its slot freed,
and the packets from it on are numbered from it and sent again. When it lies
outside the window, no packet is released and every packet still in the
replay buffer is numbered from that ackID and sent again. A link that drops
while acknowledgements are on the line thus delivers each packet once to a
partner that was not reset: the partner's expected ackID names the first
packet that it has not accepted. The window and both ackIDs are kept while
``pcs_link_up`` is low.

A link-request is answered as soon as the inbound expected ackID is known,
even before the link is initialized, so that a partner that initializes first
can learn it. When ``pcs_link_up`` falls, ``pcs_tx_kind`` shows idle from
edge D + 4 on, where edge D is the first rising ``lclk`` edge at which
``pcs_link_up`` is sampled low.

The input side accepts no packet and answers no link-request until its
expected ackID is known, which is set by the ``SET_INBOUND_ACKID`` command
after each lclk reset. Until then, received packets are discarded without an
acknowledgement. Software that knows the partner was reset too writes zero.

Acknowledgements across a link drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output side takes the packet-accepted, packet-retry, packet-not-accepted
and link-response symbols that it receives from a queue, in arrival order and
slot 0 before slot 1. It takes at most one a cycle, and none in the cycle
after one that released, retried or rewound packets. With no other such
symbol waiting and none taken in the cycle before, one sampled at
``pcs_rx`` at edge e is taken in the cycle that begins at edge e + 3. Let
edge D be the first rising lclk edge at which ``pcs_link_up`` is sampled
low. A symbol sampled at edge D - 4 or earlier acts as usual if it is
taken by the cycle that begins at edge D - 1, and the window applies it at
edge D + 1 at the latest. Every symbol still queued in
the cycle that begins at edge D is cleared at edge D + 1, so one sampled at
edge D - 3 or later is never taken.

From edge D until it has taken the link-response to the initialization's
link-request, the output side takes no other symbol as usual. It releases no
packet, starts no recovery and takes no packet timeout, whatever the partner
sends, and handles the symbols as follows. The first column covers the time
until the link is initialized and, while ``HOLD_INIT`` holds it, until the
hold ends. The second covers the time from the first symbol of the
initialization's link-request on ``pcs_tx`` until the link-response is
taken. A symbol falls in the time in which the input side takes it, two
edges after it is sampled. Between the two the order is free. A packet-retry
or packet-not-accepted taken then is discarded and may or may not be
counted, and a link-response may be discarded or taken.

.. list-table::
   :header-rows: 1

   * - Received
     - Link down, not initialized, or held
     - From the link-request on ``pcs_tx``
   * - packet-accepted, any ackID
     - discarded, not counted
     - discarded, not counted
   * - packet-retry, any ackID
     - discarded, not counted
     - discarded, counted in ``TX_RETRIES``
   * - packet-not-accepted
     - discarded, not counted
     - discarded, counted in ``TX_ERRORS``
   * - link-response
     - discarded
     - taken as the initialization's link-response
   * - status
     - ignored
     - ignored

The link-response that ends this time is taken as above. Every
acknowledgement after it, from slot 1 of its cycle on, is taken after the
rewind and judged against the new window, so the partner must clear the
control symbols that it had queued when the link dropped, as this block
does. A packet-accepted that the partner sends after that link-response
for an ackID that is not outstanding starts a recovery: a link-request
follows, and ``TX_ERRORS`` and ``TX_PACKETS`` do not change.
Once the block has sent packets at that ackID again, the same late
packet-accepted releases them, counts them in ``TX_PACKETS`` and loses them,
although the partner never accepted them.

Holding the initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL`` bit 1, ``HOLD_INIT``, keeps the output side from sending the
link-request of an initialization until software has set the two ackIDs. It
is copied into lclk with the rest of the configuration, and only the copy
acts. While the copy is set, every link drop is held, whatever caused it.
The output side stays in output state 3 from the drop on, also once the link
is initialized, and queues no link-request, so it sends no packet and takes
no acknowledgement. It takes no link event (release, rewind, send or
timeout) after those that the drop lets through (Acknowledgements across a
link drop). Assembly, compaction and fabric credit grants go on, and
``STATUS`` bits 20:16 and 29:24 do not change. The input side is not held.
It answers the partner's link-requests, accepts packets and acknowledges
them, and status symbols are sent as usual. ``HOLD_INIT`` has no effect on
the link-requests of error recovery.

The output side reads the copy only in the cycles in which the link is
initialized and it waits in output state 3 with no link-request queued or
sent. In each such cycle it queues the initialization's link-request when
the copy, as it stands at the edge that begins the cycle, is clear or a
``LINK_REQUEST`` command is pending. The copy has no effect in any other
cycle. The outcomes where a change of the copy meets another event are:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - copy changes at the edge at which the link becomes initialized
     - the new value governs this initialization
   * - copy set one edge or more after the link became initialized with it
       clear
     - the link-request is already queued and is not withdrawn; the new
       value governs from the next initialization on
   * - copy cleared while the link-request is held
     - the link-request is queued at the edge after the copy lands, so at
       most 12 rclk cycles and 7 lclk cycles after the write leaves the
       node, and is sent as usual
   * - copy changes in the cycle of a link drop, or while the link is down
     - the drop is taken, and the new value governs the next initialization
   * - ``HOLD_INIT`` set while a link-request of the initialization is
       queued or sent
     - the link-request is not withdrawn; without a link-response within the
       timeout it is sent again and counted in ``TX_ERRORS``, as before
   * - ``LINK_REQUEST`` takes effect in output state 3 with ``pcs_link_up``
       high
     - with no link-request queued or sent, the initialization's
       link-request is queued at the second edge after the command, or at
       the edge after the link is initialized if it is not yet, even while
       the copy is set; a command still waiting when ``pcs_link_up`` falls
       is discarded. With a link-request queued or sent, the command is
       merged with it. Either way one link-request is sent

An lclk reset returns the copy to 0, and the configuration is copied again
after the release, within 12 rclk cycles and 6 lclk cycles of it while rclk
runs and the rclk domain is out of reset (64.8 ns, 81 lclk cycles). The link
cannot be initialized before the block has sent 15 status symbols 16 cycles
apart after the release, at least 224 lclk cycles, so the value in the ring
node governs the first initialization after an lclk reset. With rclk stopped
or in reset, no copy lands and the reset value 0 governs. An rclk reset
returns ``HOLD_INIT`` to 0, which is then copied as after any write, so a
held link-request is queued when that copy lands. An fclk reset does not
affect it.

Resetting the partner
~~~~~~~~~~~~~~~~~~~~~

A partner that was reset answers the link-request with the expected ackID
that its software set. With n packets outstanding, n + 1 of the 32 ackIDs lie
in the window, so with a full window a reset value lands in it 31 times in
32. The packets before it are then released, counted in ``TX_PACKETS`` as
accepted although the partner never delivered them, and lost, and no
register shows it. For example, with 30 packets outstanding from ackID 5 and
a partner that comes back expecting 0, packets 5 to 31 are released and 0 to
2 are sent again. Once the partner's lanes are aligned the block takes the
link-response within a few hundred lclk cycles, less than a ring access
takes, so software cannot set the ackIDs in time unless ``HOLD_INIT`` holds
the link-request. To reset the partner:

#. Set ``HOLD_INIT`` (``CONTROL`` bit 1), keeping ``DEST_CHECK`` as it is,
   before you reset the partner.
#. Reset the partner. Its lanes go down, and ``pcs_link_up`` falls.
#. Wait until ``STATUS`` shows output state 3 (bits 5:4) after the reset,
   with bit 0 set or clear, since a partner may send no status until its
   ackIDs are set. The output side is then held, the window no longer moves,
   and the word is copied as one.
#. Read ``STATUS`` and set the partner's inbound ackID to this block's oldest
   outstanding ackID, bits 20:16 (next outbound ackID) minus bits 29:24
   (outstanding packets), modulo 32.
#. Set this block's inbound ackID by ``SET_INBOUND_ACKID`` to the partner's
   next outbound ackID (zero after a plain reset).
#. Clear ``HOLD_INIT``, or write ``COMMAND.LINK_REQUEST``, which sends the
   link-request at once and leaves ``HOLD_INIT`` set for the next drop.

While ``HOLD_INIT`` stays set, every later drop is held as well. After a drop
that you did not cause by resetting the partner, release the link with
``LINK_REQUEST`` or by clearing ``HOLD_INIT``, and set neither ackID. The
partner then still expects the packet after the last one that it accepted.

The partner's port must not send its own link-request or a packet before
step 5, as a port whose software sets its ackIDs after a reset does not.
Otherwise this block answers its link-request with the old expected ackID
and refuses its first packet (unexpected ackID), and a partner that restarts
its link on a link-response it does not expect, as the RapidIO serial
testbench with parallel symbols does in test case TC4 (step 8), restarts it
again and again. For a partner that starts at once, do step 5 while the link
is down, after ``STATUS`` bit 0 has fallen.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Outcome
   * - followed, and the partner had delivered none of the outstanding
       packets to its fabric
     - the link-response names the oldest outstanding packet, none is
       released, every outstanding packet is sent again, and each reaches
       the partner's fabric once
   * - followed, and the partner had delivered some of them before its reset
     - those reach its fabric twice, which the fabric's end-to-end protocol
       must tolerate; none is lost
   * - ``HOLD_INIT`` left at 0
     - as in release 1.4: with a reset value in the window, the packets
       before it are released, counted in ``TX_PACKETS`` and lost, as above
   * - this block's inbound ackID not set
     - the partner's first packet is refused, as above
   * - ``HOLD_INIT`` left set, a later drop that software did not cause,
       released without setting either ackID
     - as a drop without ``HOLD_INIT``: each packet reaches the partner's
       fabric once
   * - the same drop, with the partner's inbound ackID set to the oldest
       outstanding ackID
     - the packets that the partner had accepted before the drop are sent
       again, accepted as new and reach its fabric twice

A reset of this block's lclk domain also brings the two sides together, but
it empties the replay buffer and the inbound queues (see Resets), so the
packets in them are lost too.

Packet cut by a link drop
~~~~~~~~~~~~~~~~~~~~~~~~~

A packet in reception when the link drops ends at the drop. Let edge D be the
first rising lclk edge at which ``pcs_link_up`` is sampled low. The input
side takes the symbols sampled at an edge two cycles later, and it stops
being initialized one cycle after edge D, so the symbols sampled at edge
D - 1 are the first that it takes after the drop:

- A packet whose start-of-packet was sampled at edge D - 2 or earlier, and
  that no delimiter sampled by edge D - 2 has ended, is cut. It is discarded
  whatever it holds: its end-of-packet may fall at edge D - 1 or later or
  never come, and all its data symbols, its intermediate CRC and its final
  CRC may have arrived before. The block sends no packet-not-accepted or
  packet-retry for it, counts it nowhere and starts no recovery. Its words
  are removed from its inbound queue, which gets back its room and its
  packet count, and no part of it reaches ``m_axis``.
- A packet ended by a delimiter sampled at edge D - 2 or earlier is checked
  and counted as usual, and when accepted it is counted in ``RX_PACKETS``
  and delivered. Its response leaves only if it is on ``pcs_tx`` by edge
  D + 3, and otherwise it is cleared with the other queued control symbols.
  A response is on ``pcs_tx`` seven edges after its delimiter is sampled at
  the earliest, so the response to a delimiter sampled at edge D - 3 or
  D - 2 never leaves. The link-response of the next initialization names the
  inbound expected ackID, which is the next one after an accepted packet.
- Symbols sampled from edge D - 1 until the link is initialized again are
  handled as before initialization: packets in them are discarded without a
  response, and data symbols outside a packet, its remnant included, are
  ignored.

The inbound expected ackID does not move for a cut packet, so the
link-response to the partner's next link-request names it, and the partner's
retransmission after the next initialization is accepted and delivered once.

Receiving packets
~~~~~~~~~~~~~~~~~

A received packet is accepted when all of the following hold, and the block
then sends packet-accepted with the packet's ackID and increments the inbound
expected ackID:

- the input side is in the normal state and its expected ackID is known;
- the ackID equals the inbound expected ackID;
- the CRC-16 checks, at the end and at the intermediate position;
- no error symbol or bad control symbol arrived during the packet;
- its length is legal;
- the inbound queue for its priority had room for a maximum packet (272
  bytes) and held at most 12 packets when the packet started.

Each queue keeps at most 16 packets, accepted or in reception, so a stream of
short packets can be retried while most of the queue's 4 KB is free. The four
packets above 12 cover those still being received when room is judged.

The outcomes of the other cases are as follows, with RapidIO's
packet-not-accepted causes (bits 4:0 of the symbol's second parameter). The
RapidIO serial testbench with parallel symbols checks two of them in test
case TC3: ``0b00010`` for a corrupted control symbol (step 12) and
``0b00100`` for a corrupted packet (step 13). When a packet fails more than
one check, the first of length, CRC-16 and ackID gives the cause: a packet
with a wrong ackID and a bad CRC-16 gets ``0b00100``. A last data symbol
that fits neither form (82 bytes before the final CRC) is refused with cause
``0b00100``.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Input state afterwards
   * - no room in the queue
     - packet-retry (ackID)
     - retry-stopped
   * - stomp during the packet
     - packet-retry (ackID)
     - retry-stopped
   * - wrong ackID
     - packet-not-accepted, cause ``0b00001`` (unexpected ackID)
     - error-stopped
   * - bad CRC-16
     - packet-not-accepted, cause ``0b00100`` (bad packet CRC)
     - error-stopped
   * - illegal length
     - packet-not-accepted, cause ``0b11111`` (general error)
     - error-stopped
   * - error symbol, inside a packet or not
     - packet-not-accepted, cause ``0b00101`` (invalid character)
     - error-stopped
   * - control symbol with a bad CRC-5
     - packet-not-accepted, cause ``0b00010`` (bad control symbol CRC)
     - error-stopped
   * - restart-from-retry while the input is normal
     - packet-not-accepted, cause ``0b11111`` (general error: unexpected control symbol)
     - error-stopped
   * - destination ID differs from ``DEVICE_ID`` while ``DEST_CHECK`` is set
     - packet-accepted, packet dropped and counted in ``DEST_DROPS``. With
       ``DEST_CHECK`` set, a packet with ``tt`` ``2'b10`` or ``2'b11`` is
       dropped and counted in ``DEST_DROPS``
     - normal

In retry-stopped every received packet is discarded without response until a
restart-from-retry arrives, which returns the input to normal. In
error-stopped every received packet is discarded without response until a
link-request (input-status) arrives. The block answers it with a
link-response carrying the inbound expected ackID and port status OK, and the
input returns to normal. A link-request is answered in every input state once
the inbound expected ackID is known. A link-request with the reset-device
command is ignored.

An accepted packet is filed into the queue of its priority (byte 1, bits 7:6)
and reaches ``m_axis`` whole, with ``m_axis_tuser`` equal to that priority.
Complete packets leave the queues highest priority first and in arrival order
within a priority. The next packet is chosen when the packet before it starts
to move into the inbound crossing FIFO, so after an ``m_axis`` stall a
lower-priority packet chosen then leaves ahead of a higher-priority one
completed later. A delivered packet stops counting toward its queue's 12 and
16 packets at the fourth ``lclk`` edge after the ``fclk`` edge at which its
``tlast`` is taken on ``m_axis``, or at the fifth when that edge falls just
before an ``lclk`` edge. With ``m_axis_tready`` held high the queues keep up with
the line: a stream of minimum packets at one priority, back to back at the
line's full rate, is accepted without a packet-retry.

Sending packets
~~~~~~~~~~~~~~~

A fabric packet is taken whole into the replay buffer before it is sent. The
block assigns the ackID when it sends the packet. It sends the highest
priority first and, within a priority, in arrival order. At most
``WINDOW_DEPTH`` (30) packets are outstanding, and the replay buffer holds
8 KB. The replay buffer holds the fabric bytes of each packet, eight to a
word, in one of 30 slots of 34 words (a maximum packet); CRC and pad are added
as the packet is sent. Slots are handed out ahead of time as credits at the
fabric port (see Fabric streams). A packet's slot and descriptor are freed once
the packet has been released by a packet-accepted or a link-response, whatever
older packet is still outstanding or retried.

The responses from the partner are handled as follows.

.. list-table::
   :header-rows: 1

   * - Received
     - Outcome
   * - packet-accepted for the oldest outstanding ackID, or a later outstanding one
     - every outstanding packet up to that ackID is released
   * - packet-accepted for an ackID that is not outstanding
     - recovery by link-request, as for packet-not-accepted
   * - packet-retry for an outstanding ackID
     - a packet being sent is stomped; restart-from-retry is sent; every outstanding packet from that ackID on is numbered again from it and sent again, highest priority first
   * - packet-retry while the output is already retry-stopped
     - ignored
   * - packet-not-accepted, or the timeout of the oldest outstanding packet
     - a packet being sent is stomped; a link-request (input-status) is sent; on the link-response, every packet before its ackID is released and the rest are numbered from it and sent again
   * - no link-response within the timeout
     - the link-request is sent again, and counted in ``TX_ERRORS``
   * - link-response to the link-request of an initialization
     - as in error recovery above, when its ackID lies in the window; otherwise
       every packet is numbered from its ackID and sent again (see Link
       initialization)
   * - link-response of an error recovery whose ackID lies outside the window
     - the recovery ends (output state 0) and no further link-request is
       sent; no packet is released and ``TX_PACKETS`` does not change;
       every packet in the replay buffer is numbered from the
       link-response's ackID, highest priority first, and sent again, so
       the first packet after it carries that ackID. The RapidIO serial
       testbench with parallel symbols restarts the link instead (test case
       TC4, step 8)
   * - link-response that was not requested
     - ignored

The timeout is ``TIMEOUT`` x 64 lclk cycles, counted for the oldest outstanding
packet from its (latest) transmission. With nothing else due on the line, the
link-request of a packet timeout is on ``pcs_tx`` ``TIMEOUT`` x 64 + 8 or
+ 9 lclk cycles after the packet's start-of-packet, and a link-request that
gets no link-response is sent again ``TIMEOUT`` x 64 + 17 cycles after the
one before. When an acknowledgement and the timeout of the same packet fall
in one cycle, the acknowledgement wins.

Clock compensation
~~~~~~~~~~~~~~~~~~

The block leaves a gap of nine consecutive cycles with both transmit slots idle
every ``CLOCK_COMP`` cycles, counted from the start of one gap to the start of
the next. A new ``CLOCK_COMP`` value shorter than the count left to the next
gap starts a gap at once, and the count restarts from it. The gap may fall
inside a packet. No control symbol is sent in it.

Fabric streams
--------------

``s_axis`` takes packets into the outbound crossing FIFO (64 beats). A packet
whose length is odd, below 8 or above 272 bytes is dropped whole and counted in
``TX_DROPS``. ``s_axis_tready`` is low while the FIFO is full and while the
logic behind the port is in reset (see Resets).

Each priority has its own flow control through ``s_axis_credit``. A credit
stands for one slot of the replay buffer, which holds a maximum packet, and
its descriptor, both reserved by the block, so a packet started on a credit
never waits for room behind the FIFO, and the FIFO always drains. The fabric must
follow these rules:

- start a packet of priority p (offer its first beat) in a cycle only if
  ``s_axis_credit[p]`` was high in the cycle before, that is, at the clock
  edge that begins the cycle;
- once a packet has started, send its beats through ``tlast``, every beat
  but the last full. ``s_axis_tvalid`` may fall between the beats of a
  started packet;
- set ``tuser`` to the priority in the packet's header (byte 1, bits 7:6).
  The block orders, reserves and counts by ``tuser`` and sends the header
  unchanged.

The block holds up to four credits for each priority (release 1.0: two).
Taking the first beat of a packet uses one. Because the fabric acts on the
value of the cycle before, ``s_axis_credit[p]`` is high in a cycle while two or
more credits are left, and while one is left it is high only if it was low in
the cycle before, so a credit shown is never taken twice. Credits left count
the first beats already offered, and the flag of cycle k is high exactly when
the credits left less the flag of cycle k - 1 are one or more. Release 1.0 shows credits by the same
rule. A first beat that waits for ``s_axis_tready`` counts as having taken its
credit. A credit comes back when the block has taken its packet's last beat
from the FIFO, or dropped the packet.

A credit is granted only while the free slots left unreserved after it still
hold one slot for each higher priority that has no credit. Grants go to the
highest priority that holds fewer than four credits and passes this rule, one
grant every three lclk cycles at most. After a reset or a flush with at least
16 free slots, each priority is therefore filled in turn: priority 3 receives its four credits, one every
three lclk cycles, then priority 2, 1 and 0, so that priority 0's first credit
is the 13th grant, 36 lclk cycles after the first (release 1.0: the 7th grant,
18 cycles after the first). After ``frst_n`` alone the crossing can show
priority 3's first two credits in one fclk cycle. With fewer free slots, after ``frst_n`` alone
for example, the grants go the same way until the room rule stops them, and
the rest follow as slots are freed.

The credit round trip is the period of the credit loop, from a first beat
taken on ``s_axis`` to the first beat that the returned credit lets the fabric
start. It holds the outbound FIFO crossing, the assembler taking the packet,
the grant, the grant's crossing back into fclk and the fabric's registered
cycle. For 8-byte packets it is 16 lclk cycles, so four credits keep one
priority at the four-priority rate of one packet every four lclk cycles, where
two credits gave one packet every eight. The plan's section Fabric credits
derives the count. Maximum
packets run at the full rate with either count. Four priorities together are
limited by the transmit window and the line.

The rates below were measured by the testbench's ``workload`` run in the
release runs r007 (release 1.1) and r006 (release 1.0), with the fabric always
offering and the partner accepting at once. They are not
limits, and they help you size the fabric.

.. list-table::
   :header-rows: 1

   * - Packets
     - Per 1,000 lclk cycles
     - Million packets per second
     - Release 1.0, per 1,000 lclk cycles
   * - 8 bytes, one priority
     - 250
     - 312
     - 125
   * - 8 bytes, four priorities mixed
     - 250
     - 312
     - 250
   * - 64 bytes, one priority
     - 111
     - 139
     - 80
   * - 64 bytes, four priorities mixed
     - 111
     - 139
     - 111

Without contention (no clock-compensation gap and no status symbol due), the
first symbol of a packet is on ``pcs_tx_*`` 26 to 28 lclk edges after the
lclk edge that follows its first beat on ``s_axis`` for 8 bytes, 36 to 38 for
64 bytes and 78 to 80 for 272 bytes, depending on the phase of the two
clocks.

A priority-0 request that cannot start does not delay a priority-1 response:
the fabric starts the response on its own credit, and the block sends it
first (see the link protocol page, Admission). With the acknowledgements held
and the other priorities idle, holding their credits (which they receive
within 48 lclk cycles of a reset), one priority is given credits for exactly
30 - 12 = 18 packets of any length, since the other three priorities' twelve
credits keep twelve slots (release 1.0: 30 - 6 = 24).

A slot is freed by its own packet's release, so a retried packet holds only
its own slot. While the partner retries a priority-0 request, every
higher-priority packet that it accepts frees its slot within a few cycles,
and its credit is granted again, so responses keep passing the request for
as long as the partner needs them. The credit count does not change this,
since the four credits of the response's priority are reserved ahead of the
requests.

These packets are taken and dropped whole, and counted in ``TX_DROPS``: a
packet whose first beat is taken while no credit is left for its priority, a
packet with a beat other than the last that is not full, and the length
errors above. Packets cut by a flush or still in the FIFO at a flush are lost
without being counted.

After a flush, credits are granted again by the same rule and in the order
given above, and new packets are taken from the cycle after the first credit
is shown, which ``s_axis_tready`` shows. The rest of a packet cut by the flush is taken before
that, through its ``tlast``, and dropped. For the fabric, a flush begins in the cycle in which ``s_axis_tready``
falls. A packet whose first beat was
offered while the flush was under way, or was waiting for ``s_axis_tready``
when the flush began, never holds a credit, so it is taken with the first new
packets, dropped and counted in ``TX_DROPS``, and it uses no new credit.

``m_axis`` offers a packet only when all of it is in the inbound crossing FIFO
(64 beats),
and then offers its beats without a gap. A packet that is whole in the FIFO
when the last beat before it is taken follows that beat without a gap. ``m_axis_tvalid`` stays high until
``m_axis_tready`` takes each beat, and the beat stays unchanged meanwhile.

Register ring
-------------

The ring is a pipeline of nodes on ``rclk``. This node registers every access
it passes on, so ``ring_out_*`` is ``ring_in_*`` one rclk cycle later. It
claims an access whose ``ring_in_valid`` is set, whose ``ring_in_ack`` is
clear and whose ``ring_in_addr[15:8]`` equals ``8'h52``. A claimed read leaves
with the register's value in ``ring_out_data`` and ``ring_out_ack`` set. A
claimed write updates the register and leaves with its data unchanged and
``ring_out_ack`` set. ``ring_in_addr[7:0]`` is the byte address, and bits 1:0
are ignored. A claimed access to an address not in the table reads zero and
writes nothing, and is acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``8'h00``
     - ``ID``
     - read
     - ``32'h5352_0007``
     - block identifier: bits 31:16 ``16'h5352``, bits 15:0 a release number
       (``16'h0007`` for release 1.6, ``16'h0006`` for release 1.5,
       ``16'h0005`` for releases 1.3 and 1.4, ``16'h0004`` for release 1.2,
       ``16'h0003`` for release 1.1, ``16'h0002`` for release 1.0); see
       "Telling releases apart" below
   * - ``8'h04``
     - ``CONTROL``
     - read/write
     - ``32'h0000_0001``
     - bit 0 ``DEST_CHECK``: drop received packets for another destination;
       bit 1 ``HOLD_INIT``: hold the link-request of each initialization
       while set (see Holding the initialization), reset 0
   * - ``8'h08``
     - ``DEVICE_ID``
     - read/write
     - ``32'h0000_0000``
     - bits 15:0 own device ID (bits 7:0 for 8-bit IDs)
   * - ``8'h0C``
     - ``TIMEOUT``
     - read/write
     - ``32'h0000_0100``
     - bits 15:0 packet and link-request timeout in units of 64 lclk cycles, zero taken as one
   * - ``8'h10``
     - ``CLOCK_COMP``
     - read/write
     - ``32'h0000_1388``
     - bits 13:0 clock-compensation interval in lclk cycles, taken as 64 when lower and 10,000 when higher
   * - ``8'h14``
     - ``COMMAND``
     - write
     - 
     - bit 0 ``SET_INBOUND_ACKID`` with the ackID in bits 12:8, bit 1 ``LINK_REQUEST``, bit 2 ``CLEAR_COUNTERS``; reads zero
   * - ``8'h18``
     - ``STATUS``
     - read
     - 
     - bit 0 link initialized, bit 1 inbound ackID set, bits 3:2 input state, bits 5:4 output state, bits 12:8 inbound expected ackID, bits 20:16 next outbound ackID, bits 29:24 outstanding packets.
       Bits 29:24 count a packet from its selection for sending, 12 or 13
       cycles before its start-of-packet is on ``pcs_tx``, until its release,
       so in a stream of minimum packets acknowledged at once they show 5
       where 2 packets are on the line unacknowledged. A packet selected and
       then cancelled while the output leaves normal keeps its ackID until
       the rewind, so bits 20:16 can run ahead of the last packet on
       ``pcs_tx`` by every such packet. Bits 20:16 minus bits 29:24, the
       oldest outstanding ackID, is exact
   * - ``8'h20``
     - ``RX_PACKETS``
     - read
     - 0
     - bits 15:0 packets accepted from the link, those dropped for their
       destination included
   * - ``8'h24``
     - ``TX_PACKETS``
     - read
     - 0
     - bits 15:0 packets accepted by the partner
   * - ``8'h28``
     - ``RX_ERRORS``
     - read
     - 0
     - bits 15:0 packet-not-accepted sent
   * - ``8'h2C``
     - ``RX_RETRIES``
     - read
     - 0
     - bits 15:0 packet-retry sent
   * - ``8'h30``
     - ``TX_RETRIES``
     - read
     - 0
     - bits 15:0 every packet-retry taken, in any output state, with the
       exceptions of Acknowledgements across a link drop
   * - ``8'h34``
     - ``TX_ERRORS``
     - read
     - 0
     - bits 15:0 every packet-not-accepted taken, in any output state, with
       the exceptions of Acknowledgements across a link drop, packet timeouts
       and link-request
       timeouts (each link-request sent again because no link-response came
       within the timeout). A partner that takes no symbol but status until it
       has initialized loses the block's first link-request, which adds one
       count and one timeout's wait after a link drop; the block sends a
       link-request again for as long as no link-response comes, where the
       RapidIO serial testbench with parallel symbols gives up after three
       (test case TC4, step 7)
   * - ``8'h38``
     - ``DEST_DROPS``
     - read
     - 0
     - bits 15:0 received packets dropped for another destination
   * - ``8'h3C``
     - ``TX_DROPS``
     - read
     - 0
     - bits 15:0 fabric packets dropped for their length, a beat that is not full before the last, or a start without a credit

The states in ``STATUS`` are coded 0 normal, 1 retry-stopped and 2
error-stopped. The output state is 3 while the link is not initialized or its
first link-request is not answered. Counters wrap at 65,535.

Configuration (``CONTROL``, ``DEVICE_ID``, ``TIMEOUT``, ``CLOCK_COMP``) is
copied as one set into lclk after each write and after each reset of either
domain. The copy takes at most 12 rclk cycles and 6 lclk cycles. Until it
lands, lclk logic uses the previous set, never a mix, and after an lclk reset
it uses the reset values. A command takes effect in lclk within the same bound
after its access leaves the node. The clamps of ``TIMEOUT`` and ``CLOCK_COMP`` are
applied to the copy, and a read returns the value written. Bits outside the
fields read zero. ``STATUS`` and the
counters are copied from lclk continuously, also while the lclk domain is in
reset, so a read returns a value at most 16 rclk cycles old and never waits on
another clock. After a reset of both rclk and lclk, as at power-up, a read
before the first copy has landed returns the lclk reset values: ``STATUS``
reads ``32'h0000_0030`` (output state 3) and the counters read zero. When
lclk leaves reset first and its status has moved on while rclk is still in
reset, a read up to the eighth rising rclk edge after the release returns
either the reset values or the current status, at most 16 rclk cycles old.

Where requests meet on one resource, the outcomes are below. The input side
takes the symbols that the PCS presents at a rising lclk edge in the cycle
that begins two edges later, and "in the same cycle" means that cycle.
Software avoids the first row for ``SET_INBOUND_ACKID`` by writing the
command while the link is down or the partner idle.

.. list-table::
   :header-rows: 1

   * - Requests in the same cycle
     - Outcome
   * - ring write to a configuration register and a copy in flight
     - the copy in flight lands, then a second copy brings the new value
   * - counter increment and ``CLEAR_COUNTERS`` in lclk
     - the counter reads zero afterwards
   * - ``SET_INBOUND_ACKID`` during a received packet, its end-of-packet cycle included
     - the value takes effect at once, and the packet is discarded without response
       and not counted
   * - ``SET_INBOUND_ACKID`` and a start-of-packet
     - the new packet is discarded without response, as one in progress
   * - link-request taken in the cycle before ``SET_INBOUND_ACKID`` takes
       effect
     - the link-request is answered with the expected ackID from before the
       command, and the input then expects the command's value; the
       partner's next packet is refused and a second recovery follows.
       After an lclk reset, before any ackID is set, the link-request is not
       answered, and the partner's next link-request after its timeout is
       answered with the command's ackID
   * - ``SET_INBOUND_ACKID`` and a link-request
     - the link-request is answered with the command's ackID, also when the
       command is the first after an lclk reset, and the partner's next
       packet at that ackID is accepted, so no second recovery follows
   * - link-request taken in the cycle after ``SET_INBOUND_ACKID`` takes
       effect, or later
     - the link-request is answered with the command's ackID
   * - link-response and the link-request's timeout
     - the link-response wins: the link-request is not sent again and no
       timeout is counted
   * - acknowledgement and timeout of one packet
     - the acknowledgement wins
   * - packet-retry and packet-not-accepted in the two slots of one cycle
     - handled in slot order
   * - write to a read-only register
     - ignored, acknowledged
   * - ``HOLD_INIT`` and the link becoming initialized, a link drop or a
       ``LINK_REQUEST`` command
     - see Holding the initialization
   * - a second command written before the first has reached lclk
     - merged with it: the command bits are ORed and the ackID of the later
       ``SET_INBOUND_ACKID`` is used

``LINK_REQUEST`` acts by the output state in which it takes effect:

.. list-table::
   :header-rows: 1

   * - Output state
     - Outcome
   * - 0, normal
     - a recovery by link-request, as after a packet-not-accepted, except
       that ``TX_ERRORS`` does not change
   * - 1, retry-stopped
     - the retry is abandoned for a recovery by link-request, and
       ``TX_ERRORS`` does not change
   * - 2, error-stopped
     - merged into the recovery under way, one link-request exchange
   * - 3, not initialized or first link-request not answered, with
       ``pcs_link_up`` high
     - see Holding the initialization
   * - any, with ``pcs_link_up`` low
     - discarded

Commands are one-shot events. A reset never repeats them, and a command
written while the lclk domain is in reset is lost.

Telling releases apart
~~~~~~~~~~~~~~~~~~~~~~

Software reads ``ID`` once after reset and takes the behaviour of the block
from its low half, never from anything else it can observe:

.. list-table::
   :header-rows: 1

   * - ``ID[15:0]``
     - Release
     - Fabric credits a priority
     - Layout
   * - ``16'h0002``
     - 1.0
     - two
     - first base layers
   * - ``16'h0003``
     - 1.1
     - four
     - ECO on the base layers of 1.0
   * - ``16'h0004``
     - 1.2
     - four
     - new base layers, with spare cells
   * - ``16'h0005``
     - 1.3
     - four
     - metal-only ECO on the base layers of 1.2, built from their spare cells
   * - ``16'h0005``
     - 1.4
     - four
     - new base layers with the function of 1.3, at lower power
   * - ``16'h0006``
     - 1.5
     - four
     - new base layers with the changes listed below
   * - ``16'h0007``
     - 1.6
     - four
     - new base layers with the corrections listed below

Releases 1.1 and 1.2 behave alike at every port and register. ``ID`` still
changes with release 1.2, since a new base-layer revision can carry its own
errata and test programs, and software or a production test that must tell
the two layouts apart has no other way to do so. Every later release raises
the number again, a metal-only revision included, which changes the bits of
the constant with the spare cells that stand near the ring node (see the
plan, "Spare cells").
Software that only needs the credit count reads four credits for any value
from ``16'h0003`` up.

Release 1.4 is the one exception to that rule. It behaves and reads exactly
as release 1.3, ``ID`` included, and differs from it in power and layout
only, so software has nothing to tell apart and cannot do so. The
integration notes say how a chip identifies which of the two it carries.

Release 1.6 corrects three faults of 1.5, which software or a partner may see:

- Releases up to 1.5 run the CRC-5 over bits 31:13 only, without the
  closing zero bit. A RapidIO partner refuses every control symbol that
  they send and they refuse every one of its own, so the link never
  initializes. A status symbol with ackID 0, buffer status ``5'b11111`` and
  NOP reads ``32'h80FF_1D00`` from 1.5 and ``32'h80FF_0F00`` from 1.6. Each
  release links with a partner that uses its own form of the CRC-5 only.
- In 1.5, when a packet ends at the start-of-packet of the next one and that
  next packet is refused or otherwise discarded, the first packet is still
  accepted, counted and acknowledged, but its last 64-bit word on
  ``m_axis`` can hold stale queue memory for some lengths. 1.6 delivers it
  unchanged.
- In 1.5 a power-up reset as short as one ``rclk`` cycle can leave ``lclk``
  taking a command or a configuration that was never written (for example
  ``SET_INBOUND_ACKID`` with an arbitrary ackID). 1.6 takes neither
  (Register ring).
- ``ID`` reads ``32'h5352_0007``.

Software written for 1.5 runs unchanged on 1.6.

Release 1.5 changed these points of 1.4, which software or a partner may see:

- ``CONTROL`` bit 1 is ``HOLD_INIT`` (Holding the initialization). In 1.4 the
  bit reads 0 and a write to it has no effect.
- A packet in reception when the link drops is discarded at the drop, with
  no response and no count (Packet cut by a link drop). In 1.4 it stays in
  reception, and when the partner's first delimiter after the next
  initialization is a start-of-packet, the remnant fails its CRC-16: 1.4
  sends packet-not-accepted (bad packet CRC), counts it in ``RX_ERRORS`` and
  discards the new packet, and the partner's recovery sends it again.
- A link-request taken in the cycle in which ``SET_INBOUND_ACKID`` takes
  effect is answered with the command's ackID. 1.4 answers it with the
  ackID from before the command, and a second recovery follows. When the
  command is the first after an lclk reset, 1.4 does not answer it, and the
  partner's next link-request after its timeout is answered with the
  command's ackID.
- ``ID`` reads ``32'h5352_0006``.

Release 1.4 defines only bit 0 of ``CONTROL``, so software written for it
may write bit 1 as one, for example by writing all ones. On 1.5 that sets
``HOLD_INIT`` and holds every initialization, so no packet is sent, and such
software must be changed to write the bit as zero. Software that writes it
as zero runs unchanged, since with ``HOLD_INIT`` at 0 an initialization runs
exactly as in 1.4. The other two changes only remove a packet-not-accepted,
an ``RX_ERRORS`` count, a recovery or a wait for the partner's link-request
timeout that 1.4 shows after a link drop or a badly timed command, and leave
unchanged which packets are delivered, their order and every register
field.

Release 1.3 corrects five faults of 1.2, which software or a partner may see:

- At a link initialization 1.2 releases no packet: it numbers every packet in
  the replay buffer from the link-response's ackID and sends it again, so
  packets that the partner had accepted before the link dropped reach its
  fabric twice. 1.3 releases the packets before that ackID when it lies in the
  window (Link initialization).
- 1.2 sends packet-not-accepted with cause ``0b00101`` for a control symbol
  with a bad CRC-5, ``0b00110`` for an error symbol and ``0b00010`` for a
  restart-from-retry in the normal state; 1.3 sends ``0b00010``, ``0b00101``
  and ``0b11111`` (Receiving packets).
- 1.2 counts the status symbols that it sends from ``pcs_link_up`` on, so it
  may initialize after sending fewer than 15 since the partner's first; 1.3
  counts them after an error-free status has been received.
- 1.2 accepts, counts and acknowledges a packet whose end-of-packet falls in
  the cycle in which ``SET_INBOUND_ACKID`` takes effect; 1.3 discards it
  without response.
- 1.2 counts packet timeouts but not link-request timeouts in ``TX_ERRORS``;
  1.3 counts both.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. At power-up all three are asserted together. No port accepts a transfer
while the logic behind it is in reset. A reset input must stay low for at
least one cycle of its clock, and that clock must give at least two rising
edges after the input falls, because the logic of a domain enters reset on
the second of them. The logic of a domain leaves reset on the fourth
rising edge of its clock after the reset input rises (two stages of the reset
synchronizer and two plain stages), so the ring and the PCS side take the
transfer presented at the fifth rising edge. The fabric ports come out of
reset when the flush below has ended, which ``s_axis_tready`` and
``m_axis_tvalid`` show.

``lrst_n`` alone:

- the link goes down (``pcs_tx_kind`` idle), and the window, the replay buffer
  and the inbound queues are emptied; packets accepted from the link but not
  yet in the inbound FIFO are lost;
- ``s_axis_tready`` and ``s_axis_credit`` fall within three fclk cycles and
  stay low until the outbound FIFO has been flushed after the release; beats
  of a fabric packet cut by the flush are taken and dropped through its
  ``tlast``, and credits are granted again afterwards (see Fabric streams);
- a packet in progress on ``m_axis`` is completed through its ``tlast`` from
  the inbound FIFO, and then no packet is offered until the flush is over;
- after the release the configuration is copied again, software must set the
  inbound expected ackID, and the link initializes as above, with
  ``HOLD_INIT`` as the ring node holds it (Holding the initialization).

``frst_n`` alone resets the fabric side of both streams together with the
fabric endpoints attached to them:

- ``s_axis_tready``, ``s_axis_credit`` and ``m_axis_tvalid`` fall at once,
  asynchronously, and credits are granted again after the flush (see Fabric
  streams);
- every packet in the outbound FIFO that the transmit side has not taken yet,
  and a packet in assembly, is dropped;
- the inbound queues return every packet whose ``tlast`` was not taken on
  ``m_axis`` and offer it again, whole, after the reset; a packet whose
  ``tlast`` was taken is never offered again;
- the link and the replay buffer are not affected.

``rrst_n`` alone returns the configuration to its reset values, which are then
copied into lclk, and abandons any ring access in flight. ``ring_out_valid``
is low while the rclk domain is in reset. ``HOLD_INIT`` returns to 0, so a
link-request that it holds is queued when the copy lands.

Each of these holds when the other clocks are stopped during the reset and
when the reset lasts only one cycle of its clock. A transfer offered in the
first cycle after the flush has ended is taken. On ``s_axis`` that is the first
cycle in which ``s_axis_tready`` is high, with a packet of a priority whose
credit was shown in the cycle before.

Scan
----

``scan_en`` high holds every regional clock gate open and every memory
disabled. Chains are kept within one clock domain: chains 0 to 7 on lclk, 8 and
9 on fclk, 10 and 11 on rclk. In functional mode ``scan_en`` must be low, and
``scan_out`` is not specified (it follows the last flop of each chain).

Clock activity
--------------

Five regional clock gates on the lclk trunk and 20 memory clock gates stop
the clocks of idle logic. A gate changes no result at the ports, so a
testbench checks it at its output (``GCLK`` of the gate cell) against the
rules below. Each gate takes its enable from registers of its own clock and
passes a rising edge of its input clock when the enable was high in the cycle
that the edge ends.

.. list-table::
   :header-rows: 1

   * - Gate
     - Input clock
     - Clocks
   * - ``u_gate_rx``
     - ``lclk``
     - receive retiming, classification, CRC-16 and realignment
   * - ``u_gate_queue``
     - ``lclk``
     - inbound queues and the write side of the inbound crossing FIFO
   * - ``u_gate_asm``
     - ``lclk``
     - outbound assembler and the read side of the outbound crossing FIFO
   * - ``u_gate_tx``
     - ``lclk``
     - replay buffer and packet sender
   * - ``u_gate_win``
     - ``lclk``
     - descriptor window
   * - ``u_gate`` in each of the 12 256x64 banks (four of the replay buffer,
       eight of the inbound queues)
     - output of ``u_gate_tx`` or ``u_gate_queue``
     - the bank
   * - ``u_write_gate`` and ``u_read_gate`` in each of the four two-clock
       64x64 macros (two per crossing FIFO)
     - the clock of the FIFO side that the port serves: ``fclk`` or the
       output of ``u_gate_queue`` (inbound FIFO), output of ``u_gate_asm``
       or ``fclk`` (outbound FIFO)
     - one port of the macro

In functional mode (``scan_en`` low) a memory's clock pin gets a rising edge
exactly at those rising edges of its input clock at which the memory is
enabled: a 256x64 bank when it is read or written, a port of a two-clock
macro when it is written (write port) or read (read port). It gets no other
edge. This rule is checked at the pins of each macro (``u_macro``): ``clk``
against ``ce_in`` in a 256x64 bank, ``wclk`` against ``wen_in`` and ``rclk``
against ``ren_in`` in a two-clock macro, the enable taken as it stands in
the cycle that the edge ends.

The receive gate follows the kinds at ``pcs_rx_kind`` alone. From the fifth
rising edge after ``lrst_n`` rises, ``u_gate_rx`` passes a rising lclk edge e
exactly when a slot presented at one of the six rising edges e - 6 to e - 1,
and at that fifth edge or later, was not idle, and in addition at no more
than 16 edges after ``pcs_link_up`` is first sampled low, to discard a
packet cut by the drop. The first non-idle symbol,
registered at the pins at edge k, thus meets a running clock at edge k + 1,
where the retiming registers take it, as the plan requires. For the first
seven rising edges after ``scan_en`` falls the receive gate is free, since
its history then holds scan data, and from the eighth it follows the rule.

The other four gates open for their own work and for the units that feed
them, one cycle ahead from registers, so no transfer waits for a gate. Each
is quiet when the link is idle. Call the link idle for N cycles when it is
initialized with both input and output state normal, every packet taken on
``s_axis`` has been sent and its packet-accepted received at ``pcs_rx``,
every packet accepted from the link has left on ``m_axis``, no ring write to
``COMMAND`` is in flight, and during the last N lclk cycles ``pcs_link_up``
was high, ``pcs_rx_kind`` showed nothing but idle slots and
status symbols (stype1 NOP), ``s_axis_tvalid`` and ``m_axis_tvalid`` were
low and ``s_axis_credit`` was ``4'b1111``. With the link idle for 64 cycles,
none of the queue, assembler, transmit and window gates passes an edge, and
so no memory clock pin gets one, while the receive gate follows its own rule
above. Status symbols, sent or received, and the clock-compensation gap are
handled by ungated logic and open no other gate. Nor does a configuration
copy, after a write of ``CONTROL``, ``DEVICE_ID``, ``TIMEOUT`` or
``CLOCK_COMP`` or after an rclk reset.

``scan_en`` high holds every gate open, regional and memory alike, and the
memory enables low.

During a reset the gates keep the logic behind them clocked, so that its
synchronous reset takes effect:

- ``u_gate_rx``, ``u_gate_tx`` and ``u_gate_win`` pass every lclk edge from
  the third rising edge after ``lrst_n`` falls through the fourth after it
  rises, the edge at which the lclk logic leaves reset. From the fifth on
  they follow the rules above.
- ``u_gate_queue`` and ``u_gate_asm`` are free from the fall of ``lrst_n``
  or ``frst_n`` until the flush that follows has ended and ``s_axis_tready``
  is high again. They may pass any edge in that time, and they pass those
  that the reset and the flush of the logic behind them need. After the
  flush the idle rule above applies to them again, which it cannot do before
  every credit has been granted and the inbound queues have offered their
  returned packets.
- ``rrst_n`` opens no gate.
