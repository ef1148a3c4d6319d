Link protocol
=============

The link layer of ``srio_port`` keeps two state machines in the
link-maintenance controller. The input side checks every received packet and
answers it with one acknowledgement. The output side numbers packets as it
sends them, keeps each one in the replay buffer until the partner has accepted
it, and sends it again after a retry or an error. ackIDs are five bits wide and
at most ``WINDOW_DEPTH`` packets (30) are outstanding, so the window is
always smaller than the 32 ackIDs. The control symbols and their fields are
given in ``doc/interface.rst``.

Input side
----------

The input side holds the inbound expected ackID and one of three states. In
normal it accepts a packet when the packet's ackID equals the expected ackID,
its CRCs check, its length is legal and the queue of its priority had room for
a maximum packet when the packet started. It then sends packet-accepted with
that ackID and increments the expected ackID. The other outcomes are:

.. list-table::
   :header-rows: 1

   * - Received
     - In normal
     - In retry-stopped
     - In error-stopped
   * - packet, accepted as above
     - packet-accepted, stays normal
     - discarded
     - discarded
   * - packet, no room in its queue
     - packet-retry (ackID), to retry-stopped
     - discarded
     - discarded
   * - packet with a wrong ackID, a bad CRC or an illegal length
     - packet-not-accepted, to error-stopped
     - discarded
     - discarded
   * - stomp during a packet
     - packet-retry (expected ackID), to retry-stopped
     - discarded
     - discarded
   * - restart-from-retry
     - packet-not-accepted, to error-stopped
     - to normal
     - discarded
   * - error symbol or control symbol with a bad CRC-5
     - packet-not-accepted, to error-stopped
     - packet-not-accepted, to error-stopped
     - discarded
   * - link-request (input-status)
     - link-response, stays normal
     - link-response, to normal
     - link-response, to normal

A stomp outside a packet is ignored.

A link-response carries the inbound expected ackID and port status OK. Note
that the RapidIO serial testbench with parallel symbols reports the input state
in the port status instead (test case TC3, steps 9, 12 and 13). The sender uses
only the ackID, so either is safe.

The packet-retry for a stomp carries the expected ackID and not the ackID of
the stomped packet, because a stomp can arrive before the packet's ackID (test
case TC3, step 6).

A link-request must be answered in every input state. If the input side
discarded it in retry-stopped, the link would hang without any fault. The
partner's packet timeout fires while this side is retrying one of its packets.
The partner ignores the retry during its recovery and sends a link-request,
and this side would never leave retry-stopped.

Output side
-----------

Numbering and order
~~~~~~~~~~~~~~~~~~~

A packet gets its ackID when it is selected for transmission, not when it
enters the replay buffer. The next packet selected is the one of the highest
priority among those not yet sent and, within that priority, the one that
arrived first. Each priority is therefore sent in arrival order, and a
higher-priority packet can overtake a lower one.

After a packet-retry or a link-response, the packets that are outstanding from
the named ackID on become unsent again. They are numbered again from that
ackID by the same rule, highest priority first. Replaying them in their old
order is not allowed, because the link can hang. When the partner's
priority-0 queue is full and its processor frees it only after it has received
your priority-1 response, a replay in storage order sends the request at the
retried ackID every time, the partner retries it every time and discards the
response behind it.

Admission
~~~~~~~~~

Slots in the replay buffer are handed out ahead of time as credits at the
fabric port (see the interface page, Fabric streams). A slot holds one maximum
packet, and a credit reserves one slot and its descriptor for a packet of its
priority. A credit for priority p is granted only when, after it, the
unreserved free slots still hold one for each priority above p that has no
credit. Without the rule, requests can fill the window while they are retried,
and the response that would free the partner never enters.

The reservation is made before the packet starts on ``s_axis``, so a packet
in the crossing FIFO never waits for room and never holds back the packets
behind it. A priority-0 request that finds no credit stays in the fabric, and
a priority-1 response starts on its own credit, enters, and is sent first.

Each priority holds up to four credits in release 1.1 and two in release 1.0.
The count sets how many slots the idle priorities keep: with the
acknowledgements held, one priority reaches 30 - 3 x 4 = 18 outstanding
packets (release 1.0: 24). It does not change the rule or the argument below,
since a credit held by an idle priority is a slot that its next packet finds
free, as the reserved slot of a priority without a credit is.

The models, run with both counts, add three points. Because grants go highest
priority first and are made whether or not a packet waits, a lower priority is
granted a credit only while every higher one holds all of its credits, so the
reservation never refuses a grant in normal operation; it keeps progress only
if the order is lost, and without both the window hangs. The slots must exceed
the credits that the three higher priorities can hold (12 in release 1.1, 6 in
release 1.0), or the lowest priority never receives a credit. And the count of
18 (24) holds for a priority whose others are idle and hold their credits: a
higher priority that uses each credit as soon as it is granted can fill every
slot and keep the lower ones without credits for as long as it streams.

The rule cannot deadlock. Suppose that the partner retries every packet below
priority k. Packets of priority k and above are sent ahead of the others and
accepted, and each one's slot and descriptor are freed when it is released,
whatever older packet is still retried, so they release their room. A priority k that has no credit is
owed the room of one maximum packet by every grant to a lower priority, and
the grants go highest priority first, so it receives a credit once its own
packets have been acknowledged.

Responses from the partner
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output state is normal, retry-stopped or error-stopped. Error-stopped
first sends a link-request and then awaits the link-response.

.. list-table::
   :header-rows: 1

   * - Received
     - In normal
     - In retry-stopped
     - In error-stopped
   * - packet-accepted for an outstanding ackID
     - releases every outstanding packet up to it
     - releases every outstanding packet up to it
     - releases every outstanding packet up to it
   * - packet-accepted for an ackID that is not outstanding
     - to error-stopped
     - to error-stopped
     - ignored
   * - packet-retry for an outstanding ackID
     - to retry-stopped
     - ignored
     - ignored
   * - packet-retry for an ackID that is not outstanding
     - to error-stopped
     - ignored
     - ignored
   * - packet-not-accepted
     - to error-stopped
     - to error-stopped
     - ignored
   * - link-response
     - ignored
     - ignored
     - ends recovery if the link-request has been sent, else ignored
   * - status
     - ignored
     - ignored
     - ignored

On entering retry-stopped, the packets from the retried ackID on become unsent,
any packet in transmission is cancelled or stomped, and restart-from-retry is
sent once the transmitter is empty. The output then returns to normal. A
packet-not-accepted received meanwhile abandons the retry for recovery.

On entering error-stopped, any packet in transmission is cancelled or stomped,
and a link-request (input-status) is sent once the transmitter is empty. The
link-response's ackID n must lie between the oldest outstanding ackID and the
next ackID to be assigned. Every outstanding packet before n is released, the
rest become unsent and are numbered from n, and the output returns to normal.
A link-response with any other ackID cannot come from a partner that follows
these rules, and the models never produce one. The RapidIO serial testbench
with parallel symbols restarts the link in that case (test case TC4, step 8).

Timeouts
~~~~~~~~

The packet timeout is measured for the oldest outstanding packet only, from
its latest transmission. Acknowledgements arrive in ackID order, so no later
packet can have waited longer. The timeout is taken only while the output is
normal.

If no link-response arrives within the timeout, the link-request is sent
again. Both timeouts are ``TIMEOUT`` x 64 lclk cycles. You must set ``TIMEOUT``
so that this exceeds the longest round trip from a link-request to its
link-response, including the SerDes and any clock-compensation gap on either
side. With a shorter timeout a second link-request goes out while the first
link-response is under way. The first link-response ends the recovery,
packets are sent, and if the output stops again the second link-response is
taken as the answer to the new link-request. Packets that the partner has
already accepted are then sent again.

Link drop and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``pcs_link_up`` falls, neither side is reset. The input side keeps its
inbound expected ackID and its state, and the output side keeps its window
with every packet in the replay buffer. The symbols on the line are lost, and
so are the control symbols received and not yet taken, because each side
clears its queue of them while the link is down. A packet-accepted for a
packet that the partner has accepted can therefore be lost.

The input side ends a packet in reception at the drop and discards it
without a response, so its expected ackID names that packet and the
partner's retransmission after the next initialization is accepted once. The
interface page gives the cycle at which a packet counts as cut (Packet cut by
a link drop).

Once the link is initialized again and ``HOLD_INIT`` lets it, the output side
sends a link-request (input-status) before any packet. While ``HOLD_INIT``
holds it, the output side stays in output state 3 and takes no link event
(release, rewind, send or timeout), so software can read a still window from
``STATUS``. Assembly, compaction and fabric credit grants go on. From the
drop until the link-response is taken, the output side takes no other symbol
from the partner: a packet-accepted, packet-retry or packet-not-accepted
releases nothing and starts no recovery. The interface page gives the edge
at which the drop stops the symbols already received and which of them are
counted (Acknowledgements across a link drop). The link-response's ackID n
is then taken as follows:

- When n lies in the window, that is, its offset from the oldest outstanding
  ackID is no more than the number of packets outstanding, every outstanding
  packet before n is released, and the rest become unsent and are numbered
  from n, as at the end of a recovery.
- Otherwise every packet becomes unsent and is numbered from n, and none is
  released. A partner that was not reset never names such an ackID.

Every acknowledgement after that link-response, from slot 1 of its cycle
on, is judged against the new window. A partner that sends a packet-accepted
queued before the drop after it breaks the rule that each side clears its
queue. The packet-accepted starts a needless recovery, or, once the window
holds that ackID again, releases a packet that the partner never accepted.

If no link-response arrives within the timeout, the link-request is sent
again. A partner that is reset while the link is down is outside these
rules, because its expected ackID says nothing about the packets that it
accepted before the reset. Software brings the two sides together while
``HOLD_INIT`` holds the link-request: it sets the partner's inbound ackID to
the oldest outstanding ackID and this side's inbound ackID to the partner's
next outbound one (interface page, Resetting the partner). The link-response
then names the oldest outstanding packet, nothing is released, and every
outstanding packet is sent again.

Release 1.2 numbered every packet from n in both cases, so a packet whose
packet-accepted was lost in the drop reached the partner's fabric twice (see
Renumbering at initialization).

Transmit window
---------------

The window holds the descriptor table in flip-flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
   * - descriptor table, ``WINDOW_DEPTH`` entries
     - state (free, unsent, sent), priority, slot, length, and for a sent
       packet its ackID and timeout stamp, in arrival order
   * - ``next_ackid``, ``oldest_ackid``, outstanding count
     - the outstanding ackIDs run from ``oldest_ackid`` to ``next_ackid``
   * - timeout register
     - copy of the oldest outstanding packet's stamp
   * - event registers
     - packet-accepted (latest ackID), packet-retry (ackID), link-response
       (ackID), assembler request (priority), restamp due

Symbols from the partner wait in a queue in arrival order, slot 0 before
slot 1, and two packet-accepted symbols that wait together merge into the
later ackID. The oldest is judged against the window as it stands and taken
into the event registers, in the cycle after it arrives at the earliest, at
most one a cycle and none in the cycle after a link event. Each symbol
therefore meets the window that the one before it left. Each cycle exactly
one event reads and writes the tables, the first in this order that is due:

.. list-table::
   :header-rows: 1

   * - Order
     - Event
     - Table update
   * - 1
     - link-response rewind
     - release before the ackID, the rest unsent, ``next_ackid`` set to it
   * - 2
     - retry rewind
     - outstanding from the ackID on unsent, ``next_ackid`` set to it
   * - 3
     - acknowledgement
     - release through the ackID
   * - 4
     - send
     - select an unsent descriptor, write ``next_ackid`` and the stamp into it
   * - 5
     - assembly
     - take a free descriptor for the assembler's packet
   * - 6
     - restamp
     - load the timeout register from the new oldest outstanding packet
   * - 7
     - compaction
     - remove the first released descriptor, move the ones above it down by
       one, and free its slot

When a packet-accepted and a link-response arrive in one cycle, the one in
slot 0 is served first. A packet-accepted in slot 0 releases its packet, and
the rewind then releases the rest before the link-response's ackID. A
packet-accepted or packet-retry in slot 1 of the link-response's cycle, or
later, is judged against the window after the rewind. No packet is
outstanding then until one is sent again, so such a symbol starts a
recovery.

The descriptors stand in arrival order, the oldest in the first entry, and a
new one is written above the last. A released descriptor is marked free in
place, and compaction removes one free descriptor a cycle, in a cycle with no
other event, and hands its slot back to the assembler. A release of many
packets at once therefore frees their slots over as many cycles. Compaction
changes the entries' positions but not their order. Every field moves with
its entry, the ackID too, and the events find a sent packet by its ackID, so
no position is held anywhere else. The registered selection moves down with
its entry as well, so a send can follow a compaction in the next cycle, and
sends are not held up while a release of many packets is compacted. After a
link-response sampled at ``pcs_rx`` at edge e, the first packet's
start-of-packet is on ``pcs_tx`` at edge e + 19 or e + 20, whether the
link-response releases one packet or twenty.

The send event selects a packet, gives it its ackID and counts it as
outstanding. With the send in the cycle that ends at edge n and the line
free, the packet's start-of-packet is on ``pcs_tx`` at edge n + 12 or
n + 13. Whenever the output leaves normal, every packet in the transmitter is
cancelled if its start-of-packet has not yet been on ``pcs_tx``, or stomped
if it has. For a packet-retry or packet-not-accepted sampled at ``pcs_rx``
at edge e and taken without waiting, a packet whose start-of-packet is on
``pcs_tx`` by edge e + 7 is sent and stomped, and a later one is cancelled
and never reaches the line. Cancelling only in the cycle of the rewind is too
late. A packet-not-accepted that arrives in the cycle a packet is selected lets the link-request leave first,
and the selected packet would follow it, be accepted by the partner after its
link-response and then be numbered again by the rewind. The link-request and
restart-from-retry therefore wait until the transmitter is empty.

A send while no packet is outstanding loads the timeout register with the new
stamp. Released descriptors that still wait for compaction do not count as
outstanding.
An acknowledgement that leaves packets outstanding sets restamp due, and the
restamp event loads the register from the new oldest packet's descriptor. An
expiry of the timer is not taken while a restamp is due, because the register
still holds the released packet's stamp, or while a packet-accepted is arriving
or waiting, because the acknowledgement wins. A restamp can wait while
acknowledgements keep arriving, which is harmless because each one also
releases the oldest packet.

With one event per cycle each packet needs three events of its own
(assembly, send and compaction) and a share of the acknowledgements, so
minimum packets, two cycles on the line each, can start at best every third
cycle, when one acknowledgement releases many packets. Maximum packets are
not affected. The testbench's measured rates are given on the interface page
(Fabric streams).

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - packet-accepted and timeout of one packet in one cycle
     - the acknowledgement wins, no link-request
   * - timeout while a restamp is due
     - held until the restamp is done
   * - packet-accepted in slot 0, link-response in slot 1 of a recovery
     - the release first, then the rewind, each packet released once
   * - link-response in slot 0, packet-accepted or packet-retry in slot 1
     - the rewind first, then the symbol judged against the new window, a
       recovery
   * - packet-accepted in slot 0, packet-retry in slot 1
     - the release first, then the retry rewind
   * - packet-retry in the cycle after a selection
     - the selected packet is cancelled and never reaches the line
   * - packet-retry while a packet's first symbol leaves
     - the packet is stomped, then restart-from-retry
   * - packet-retry again while retry-stopped, for any ackID
     - ignored, one restart-from-retry
   * - packet-retry or packet-not-accepted while error-stopped
     - ignored
   * - packet-not-accepted while retry-stopped
     - recovery by link-request, the retry is abandoned
   * - timeout while a packet is being sent
     - the packet is stomped, then a link-request, which the partner answers
       in retry-stopped as well
   * - link-response after the recovery has ended
     - ignored
   * - link drop while a packet-accepted is on the line
     - the link-response at initialization names the next ackID that the
       partner expects, and the accepted packets are released, not sent again
   * - link drop during a retry or a recovery
     - the retry or recovery is abandoned for the link-request of
       initialization, and the partner leaves retry-stopped or error-stopped
       when it answers the link-request
   * - link drop while a packet is received
     - the packet is discarded at the drop without a response, and the
       partner's retransmission after the link-response is accepted once
   * - packet-accepted, packet-retry or packet-not-accepted between the drop
       and the initialization's link-response
     - discarded: no release and no recovery
   * - packet-accepted queued by the partner before the drop and sent after
       the initialization's link-response
     - taken against the new window: a needless recovery, or a packet
       released that the partner never accepted (partner fault)
   * - ``HOLD_INIT`` cleared or ``LINK_REQUEST`` written while the
       initialization's link-request is held
     - the link-request is sent, one link-request exchange
   * - link-request received in the cycle in which ``SET_INBOUND_ACKID``
       takes effect
     - answered with the command's ackID, so the partner's next packet is
       accepted and no second recovery follows

Renumbering at initialization
-----------------------------

Release 1.2 numbered every packet again from the ackID of the link-response at
initialization. The message-level model, run with that rule, delivers a
packet twice in the following sequence:

#. The output side sends request 0 at ackID 0. The partner accepts it, files
   it in its priority-0 queue, expects ackID 1 next and sends
   packet-accepted(0).
#. The link drops while packet-accepted(0) is on the line, and it is lost.
   Request 0 stays outstanding at ackID 0, and the partner still expects 1.
#. The output side sends a link-request once the link is up. The partner
   answers it, before its own side is initialized, with link-response(1).
#. The output side makes request 0 unsent and numbers from ackID 1. Nothing
   is released.
#. Request 0 is sent again at ackID 1. The partner initializes, its processor
   takes the first copy of request 0 from the queue, and the partner accepts
   the second copy at ackID 1 as a new packet. Its fabric gets request 0
   twice.

With the rule above, ackID 1 lies in the window (offset 1 with one packet
outstanding), so request 0 is released and nothing is sent again. The
cycle-level model shows the same fault on the table. A priority-1 packet is
sent at ackID 0 and accepted in cycle 7, the link drops before its
packet-accepted leaves the partner, the link-request leaves in cycle 8, the
link-response names ackID 1 in cycle 9, and in cycle 10 the initialization
event makes the accepted packet's descriptor unsent. The case with packets
5, 6 and 7 outstanding and packet-accepted(6) lost is the same sequence with
more packets, and it is test case LP-17.

Test cases
----------

Each case below is a counterexample that the models found, or a collision that
they showed to be handled, and each is a testbench case. The partner is the
testbench's link model.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - ID
     - Case
     - Expected outcome
   * - LP-1
     - The partner's priority-0 queue is full and it frees it only after it
       receives a priority-1 packet. You send a priority-0 request at ackID 5
       and a priority-1 response at ackID 6, and the partner retries 5.
     - restart-from-retry, then the response at ackID 5 and the request at
       ackID 6, both delivered once
   * - LP-2
     - The same partner. Priority-0 requests arrive until the replay buffer
       keeps only the reserved room, then a priority-1 response arrives.
     - further requests wait, the response enters, is sent first and frees
       the partner, and every packet is delivered once (the reserved room is
       12 slots in release 1.1, 6 in release 1.0)
   * - LP-3
     - The same partner. Forty maximum priority-0 requests are queued at the
       fabric ahead of a priority-1 response.
     - the requests stop when priority 0 runs out of credits (after 18
       outstanding in release 1.1, 24 in release 1.0), the response starts on
       a priority-1 credit and is sent first, and every packet is delivered
       once
   * - LP-4
     - The first link-response of a recovery is lost.
     - a second link-request after ``TIMEOUT`` x 64 cycles, then normal
       recovery, no packet sent twice
   * - LP-5
     - The packet timeout fires while a packet is being sent, and the partner
       answers the stomp with packet-retry.
     - the retry is ignored, the link-request is answered, and every packet is
       delivered once
   * - LP-6
     - A received packet finds no room, and the partner sends a link-request
       instead of restart-from-retry.
     - packet-retry, then a link-response with the expected ackID, and the
       input returns to normal
   * - LP-7
     - packet-not-accepted arrives in the cycle a packet is selected.
     - the packet never reaches the line before the link-response, and no
       packet is delivered twice
   * - LP-8
     - packet-retry arrives one cycle after a selection, and again two cycles
       after one.
     - first case cancelled with no symbol sent, second case stomped, then
       restart-from-retry and the packets again from the retried ackID
   * - LP-9
     - packet-accepted for the oldest packet in the cycle its timeout expires.
     - the packet is released, no link-request
   * - LP-10
     - packet-accepted in slot 0 and link-response in slot 1 of one cycle.
     - packets released once, no further link-request
   * - LP-11
     - packet-retry repeated while the output is retry-stopped and a stomp is
       still on the line.
     - ignored, one restart-from-retry
   * - LP-12
     - The oldest packet is accepted, and the next one's timeout expires before
       the window is idle.
     - the timeout is measured from the next packet's own transmission
   * - LP-13
     - ``WINDOW_DEPTH`` packets outstanding across the ackID wrap (31 to 28),
       then a link-response naming the oldest ackID. The packets are of all
       four priorities, since an idle priority keeps the slots of its
       credits.
     - every packet sent again from that ackID, none released
   * - LP-14
     - packet-accepted and packet-retry each for an ackID that is not
       outstanding (test case TC4, steps 10 and 11).
     - recovery by link-request
   * - LP-15
     - The partner retries a priority-0 request and accepts it only after it
       has received 40 priority-1 responses.
     - the responses pass the request, each frees its slot, and the request
       is delivered once after the fortieth
   * - LP-16
     - A packet is selected while an older released descriptor waits, and
       the compaction that removes it moves the selected descriptor down
       before the send.
     - the moved packet is sent with the next ackID and its own data, and
       sends go on while a release of many packets is compacted
   * - LP-17
     - Packets at ackIDs 5, 6 and 7 are outstanding. The partner accepts 5
       and 6, and ``pcs_link_up`` falls for 100 cycles while its
       packet-accepted(6) is on the line. The partner is not reset and
       expects 7.
     - a link-request after the link is initialized again, link-response(7),
       5 and 6 released, 7 sent again at ackID 7, and each packet delivered
       once (release 1.2 delivers 5 and 6 twice)
   * - LP-18
     - The link drops again after the link-request of initialization has
       been sent and before its link-response arrives.
     - a second link-request once the link is initialized, the first
       link-response never taken, and every packet delivered once
   * - LP-19
     - ``HOLD_INIT`` set, then the partner is reset with packets outstanding
       at ackIDs 1 and 2 (the window {1, 2, 0} of the model, or 30
       outstanding from ackID 5). Software follows the procedure of the
       interface page, once by clearing ``HOLD_INIT`` and once by
       ``LINK_REQUEST`` with ``HOLD_INIT`` left set. The partner sends no
       status until its ackIDs are set, and the fabric offers packets
       during the hold. The second run goes on with a plain drop, released
       by ``LINK_REQUEST`` without setting either ackID.
     - no link-request and no packet while held, credits granted, ``STATUS``
       bits 20:16 and 29:24 still; after the release one link-request,
       link-response naming the oldest outstanding ackID, nothing released,
       every packet delivered once, also after the plain drop
   * - LP-20
     - The same partner reset with ``HOLD_INIT`` at 0, the partner coming
       back expecting 0.
     - as release 1.4: the packets before ackID 0 released, counted in
       ``TX_PACKETS`` and lost
   * - LP-21
     - A packet-accepted, and in a second run a link-response to a recovery,
       presented alone at ``pcs_rx`` at one edge from D - 8 to D + 1, for a
       packet that the reset partner then forgets; the procedure of LP-19
       follows.
     - sampled at D - 4 or earlier: taken, the packet released and counted
       in ``TX_PACKETS`` (lost with the partner's reset); at D - 3 or
       later: not taken, ``TX_PACKETS`` unchanged, the packet sent again
       after the initialization's link-response and delivered once
   * - LP-22
     - A partner that sends, after it is initialized again and before its
       link-response, the packet-accepted, packet-retry and
       packet-not-accepted that it had queued at the drop; in a second run
       a stale link-response as well (partner fault).
     - first run: all discarded, no release or recovery, ``TX_RETRIES`` and
       ``TX_ERRORS`` counted as the interface page gives, every packet
       delivered once; second run: the first link-response after the
       link-request has been sent is taken, as the model shows. A third run
       sends a stale packet-accepted, and then a stale packet-retry, in
       slot 1 of the link-response's cycle: a recovery each time
   * - LP-23
     - ``pcs_link_up`` falls while a packet is received, with the drop
       edge stepped from its first data symbol through the intermediate CRC
       to its end-of-packet, and an end-of-packet at edge D - 6, D - 4,
       D - 2 and D - 1.
     - cut packets: no response, no count in ``RX_ERRORS``, nothing on
       ``m_axis``, the queue's room back, and the retransmission accepted
       once; a packet ended at D - 2 or earlier accepted, counted in
       ``RX_PACKETS`` and delivered, its packet-accepted on ``pcs_tx`` for
       D - 6 and D - 4 (no clock-compensation gap near the drop) and not for
       D - 2, and the next link-response naming the next ackID
   * - LP-24
     - A link-request taken in the cycle before, the cycle of and the cycle
       after ``SET_INBOUND_ACKID`` takes effect, and once more with the
       command as the first after an lclk reset.
     - answered with the old ackID, then a refused packet and a second
       recovery, or after the lclk reset not answered and the partner's
       next link-request answered with the command's ackID; with the
       command's ackID in the other two, and the next packet accepted
   * - LP-25
     - ``HOLD_INIT``'s copy landing at the edge at which the link becomes
       initialized and one edge later; ``HOLD_INIT`` set while the
       link-request is sent and its link-response lost; an lclk reset with
       ``HOLD_INIT`` set in the ring; an rclk reset while held.
     - held; not withdrawn and sent again after the timeout; held at the
       first initialization after the lclk reset; released by the rclk
       reset
   * - LP-26
     - A recovery's link-response that names an ackID outside the window.
     - output state 0, no further link-request, ``TX_PACKETS`` unchanged,
       and the next packet on the line carries that ackID

Model checking
--------------

The rules on this page were checked with two Murphi models before the RTL was
written, one of the messages between two ports and one of the window, cycle by
cycle. ``make model`` runs them and shows each counterexample again.
``model/README.rst`` gives their sizes, what they leave out and the decisions
taken where this page was silent.

For release 1.3 both models were given the link drop and the initialization
rule above. In the message-level model the link drops up to twice while
packets and acknowledgements are in flight, and the receiver must accept
every packet exactly once and in order. The cycle-level model drops the link
once and checks the initialization event on the window's tables. Each model
ran with both rules in one ``make model`` from an empty build, which took 243 s
for all 32 runs on four threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Rule at initialization
     - Outcome
     - States
     - Time (s)
   * - ``link_protocol``
     - release 1.3, two drops
     - pass
     - 149,084
     - 5
   * - ``link_protocol_wide``
     - release 1.3, one drop, ackIDs modulo 4, window of three
     - pass
     - 855,240
     - 41
   * - ``link_initial_renumbers``
     - release 1.2
     - request 0 delivered twice
     - 28,433
     - 1
   * - ``window_pipeline_progress``
     - release 1.3, one drop
     - pass, with progress
     - 182,712
     - 22
   * - ``window_initial_renumbers``
     - release 1.2
     - accepted packet made unsent
     - 5,010
     - 0

Neither model timed the drop or counted the status symbols that initialize
the link, and the cycle-level model checks the rule only on its tables, not
at the partner's fabric.

For release 1.5 the message-level model was given the partner reset with
``HOLD_INIT`` and its procedure as software steps, a partner that keeps its
queued symbols across a drop, and the rule that the sender clears what it
received and takes no acknowledgement until the initialization's
link-response. The cycle-level model holds the link-request after each drop
for as long as the checker chooses and checks that the window then takes no
link event. The models' run of release 1.5's rules passed all 38 runs as
expected in 274 s on four threads, from an empty build; the runs below are
those of this release, and ``model/README.rst`` lists all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Outcome
     - States
     - Time (s)
   * - ``link_protocol``
     - release 1.5, two drops and a partner reset with the procedure
     - pass
     - 655,698
     - 24
   * - ``link_partner_reset_unheld``
     - partner reset without ``HOLD_INIT`` (release 1.4)
     - packet released and lost
     - 117,475
     - 2
   * - ``link_sender_keeps_queue``
     - received symbols kept across the drop
     - packet released and lost
     - 238,607
     - 3
   * - ``link_acks_before_response``
     - the same, and packet-accepted taken before the link-response
     - packet released and lost
     - 5,217
     - 0
   * - ``link_partner_keeps_acks``
     - partner sends its old acknowledgements after the drop
     - pass
     - 893,564
     - 38
   * - ``link_partner_keeps_response``
     - partner sends an old link-response after the drop
     - receiver ahead of the sender
     - 217,550
     - 3
   * - ``window_hold_ignored``
     - link-request sent while held
     - window event while held
     - 65
     - 0

The message-level model leaves out the timing of the ``HOLD_INIT`` copy,
``SET_INBOUND_ACKID`` and its cycle against a link-request, and the remnant
of a cut packet, which are stated on the interface page and tested by LP-23
to LP-25 only. Neither model has the edge up to which a symbol received
before the drop is still taken, or a symbol in slot 1 of the link-response's
cycle, which LP-21 and LP-22 test.
