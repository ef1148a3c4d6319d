Plan of srio_port
=================

``srio_port`` is the x16 Serial RapidIO 2.x port of the baseband processor,
built flat in ASAP7 at 1.25 GHz. It holds the transport and link layers between
the PCS, which sits in the notch of its L-shaped outline, and two 128-bit
AXI4-Stream fabric ports. What is seen at its ports and registers is in
``doc/interface.rst``, and the link protocol's state machines are in
``doc/link_protocol.rst``. This page gives the units, their interfaces, the
memories, the clocks, the floorplan and the budgets derived from them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_rx``
     - ``srio_rx``
     - lclk, receive gate
     - lane registers, retiming register, classification, CRC-5 check,
       realignment around embedded control and idle symbols, CRC-16 over two
       symbols a cycle, ackID and destination checks, accept decision, input
       state machine
   * - ``u_iq``
     - ``srio_iq``
     - lclk, queue gate
     - write staging, four priority queues of two ``fakeram_256x64`` each,
       packet descriptors, priority scheduling, realignment to byte 0,
       read commit and rewind
   * - ``u_tx``
     - ``srio_tx``
     - lclk, assembler, transmit and window gates
     - outbound assembler with the credit grants, replay buffer (four
       ``fakeram_256x64``), descriptor
       window, transmitter, control-symbol merge, lane registers and the
       link-maintenance controller
   * - ``u_ofifo``
     - ``srio_afifo``
     - fclk write, lclk read
     - outbound crossing FIFO, 64 x 128 in two ``fakeregfile_64x64`` with a
       sideband column, Gray pointers, flush handshake
   * - ``u_ififo``
     - ``srio_afifo``
     - lclk write, fclk read
     - inbound crossing FIFO, same structure
   * - ``u_axis_in``
     - ``srio_axis_in``
     - fclk
     - ``s_axis`` register slice, length check, drop through ``tlast`` after a
       flush, fabric credits counted against the synchronized grants
   * - ``u_axis_out``
     - ``srio_axis_out``
     - fclk
     - ``m_axis`` register slice, whole-packet start, commit return
   * - ``u_ring``
     - ``srio_ring_node``
     - rclk
     - ring decode, configuration registers, command events, status mirror
       read side
   * - ``u_cfg``
     - ``srio_cfg_cdc``
     - rclk to lclk
     - configuration copy by toggle handshake, command events
   * - ``u_mirror``
     - ``srio_status_mirror``
     - lclk to rclk
     - continuous status and counter copy
   * - ``u_counters``
     - ``srio_counters``
     - lclk
     - event counters
   * - ``u_gate_rx``, ``u_gate_queue``, ``u_gate_asm``, ``u_gate_tx``, ``u_gate_win``
     - ``srio_clock_gate``
     - lclk
     - regional clock gates at the trunk root

Every memory is used through ``srio_sram_256x64`` or ``srio_regfile_64x64``,
every clock gate through ``srio_clock_gate``, every synchronizer through
``srio_sync`` (stages ``stage1_q`` and ``stage2_q``) and every reset
synchronizer through ``srio_reset_sync``. A register whose value crosses to
another clock as a Gray count is named with the suffix ``_gray_q``.

Unit interfaces
---------------

All signals between units are active high and registered at their source
unless the table says otherwise. ``rst`` of a unit is the synchronous reset of
its clock domain. Gated units also take the ungated ``clk`` for their
ungated registers.

Receive unit to transmit unit (lclk):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rx_cs_valid``
     - 2
     - a control symbol with a good CRC-5 arrived in slot 0 or slot 1 (slot 0 earlier)
   * - ``rx_cs_stype0``, ``rx_cs_param0``, ``rx_cs_param1``
     - 6, 10, 10
     - its stype0 fields, slot 0 in the low bits
   * - ``rx_sym_error``
     - 1
     - an error symbol or a control symbol with a bad CRC-5 arrived
   * - ``ack_req_valid``
     - 1
     - request to send an stype0 (at most one a cycle, never refused)
   * - ``ack_req_stype0``, ``ack_req_param0``, ``ack_req_param1``
     - 3, 5, 5
     - the stype0 and its parameters (accepted, retry, not-accepted, link-response)
   * - ``rx_expected_ackid``
     - 5
     - inbound expected ackID, sent in status symbols
   * - ``rx_input_state``, ``rx_ackid_set``
     - 2, 1
     - input state and whether the inbound expected ackID is known

The transmit unit places each requested stype0 in the next control symbol it
sends, in request order, and keeps an eight-entry queue for them, which covers
the nine-cycle clock-compensation gap. It inserts a control symbol with stype1
NOP when no delimiter is due.

Receive unit to inbound queues (lclk):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``iq_wr_valid``
     - 1
     - eight packet bytes (or fewer at the end) are offered
   * - ``iq_wr_data``
     - 64
     - packet bytes in order, byte 0 in bits 7:0
   * - ``iq_wr_bytes``
     - 4
     - valid bytes, 2 to 8, only the last word of a packet is short
   * - ``iq_wr_first``, ``iq_wr_prio``
     - 1, 2
     - first word of a packet, and the packet's priority (valid with ``iq_wr_first``)
   * - ``iq_commit``, ``iq_abort``
     - 1, 1
     - the packet is accepted, or is discarded (one of the two, once, after its last word)
   * - ``iq_room``
     - 4
     - from the queues: queue p has room for a maximum packet (combinational, sampled at the packet's first word)

The receive unit never writes more than one word a cycle, and the queues take
every word offered: the write staging has room for the realignment of two
packets.

Inbound queues to the inbound FIFO (lclk side):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ififo_wr_valid``, ``ififo_wr_ready``
     - 1, 1
     - a beat is offered, and the FIFO takes it
   * - ``ififo_wr_data``
     - 128
     - beat, byte 0 in bits 7:0
   * - ``ififo_wr_bytes``
     - 5
     - valid bytes in the beat, 1 to 16
   * - ``ififo_wr_last``, ``ififo_wr_prio``
     - 1, 2
     - last beat of a packet, and its priority
   * - ``iq_read_commit``
     - 1
     - from the FIFO unit: the fabric took the ``tlast`` of the oldest uncommitted packet
   * - ``iq_read_rewind``
     - 1
     - from the FIFO unit: the fclk side was flushed, so every read since the last commit is undone

Outbound FIFO to the transmit unit (lclk side):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ofifo_rd_valid``, ``ofifo_rd_ready``
     - 1, 1
     - a beat is available, and the transmit unit takes it
   * - ``ofifo_rd_data``, ``ofifo_rd_bytes``, ``ofifo_rd_last``, ``ofifo_rd_prio``
     - 128, 5, 1, 2
     - beat, valid bytes (1 to 16), last beat, priority
   * - ``ofifo_rd_credited``
     - 1
     - on a first beat: the packet started on a credit (a sideband bit)
   * - ``ofifo_flush``
     - 1
     - the FIFO was flushed: the packet in assembly is dropped
   * - ``ofifo_stop``
     - 1
     - level, not registered at the source: the FIFO's lclk side is stopped
       for a flush, and every credit is cleared
   * - ``credit_gray``
     - 12
     - to ``u_axis_in`` in fclk: for each priority, a 3-bit Gray count of the
       credits granted since the last flush

``u_axis_in`` counts, for each priority, the packets that started while the
credits granted exceeded that count, and marks their first beat as credited.
The assembler drops a packet whose first beat is not marked and returns a
credit only for a marked packet, so the two sides never disagree on which
packet holds a credit. The assembler keeps at most four credits a priority
(release 1.0: two), so the granted count is never more than four ahead of the
started count, and three bits, which tell apart differences up to seven, are
enough. The lclk side clears its counts as soon as its side
of the FIFO stops for a flush, and the fclk side's synchronizers and count are
held at zero while its side holds the pointers. The fclk side leaves the
flush only after the lclk side has acknowledged it, which happens after the
lclk count has been cleared, so a multi-bit step of the Gray count during the
clear is never sampled.

Configuration and commands (lclk, from ``u_cfg``): ``cfg_dest_check``,
``cfg_device_id[15:0]``, ``cfg_timeout[15:0]``, ``cfg_clock_comp[13:0]``, and
the one-cycle events ``cmd_set_inbound_ackid`` with ``cmd_inbound_ackid[4:0]``,
``cmd_link_request`` and ``cmd_clear_counters``.

Status (lclk, to ``u_mirror``): ``link_initialized``, ``rx_ackid_set``,
``rx_input_state[1:0]``, ``tx_output_state[1:0]``, ``rx_expected_ackid[4:0]``,
``tx_next_ackid[4:0]``, ``tx_outstanding[5:0]``, and the counter events
``ev_rx_accepted``, ``ev_rx_not_accepted``, ``ev_rx_retry``, ``ev_dest_drop``
from the receive unit and ``ev_tx_released[5:0]`` (packets released this
cycle), ``ev_tx_retry``, ``ev_tx_error``, ``ev_tx_drop`` from the transmit
unit.

Gate enables (lclk, to the gates): ``gate_rx_en`` from the receive unit,
``gate_queue_en`` from the queues, ``gate_asm_en``, ``gate_tx_en`` and
``gate_win_en`` from the transmit unit. The top adds the reset of the lclk
domain to every enable, and the FIFO unit's commit, rewind and flush events to
the queue and assembler enables, from ungated registers.

Replay buffer slots
-------------------

The replay buffer holds 1,024 words of eight bytes, and a maximum packet
takes 34 of them (272 fabric bytes, without CRC and pad). The buffer is cut
into 30 fixed slots of 34 words, slot s starting at word 34 s, and the last
four words are unused. Each stored packet holds exactly one slot, whatever its
length, so a slot can be freed as soon as its own packet is released, in any
order. Freeing room in storage order was simpler, but a retried packet at the
head then held every later packet's room, and the responses that a waiting
partner needs could not pass it for long. A general allocator of words would
keep short packets dense, but it fragments, and the credits are counted in
maximum packets anyway.

The window has one descriptor for each slot (``WINDOW_DEPTH`` = 30). A packet
waiting for its descriptor already holds a slot, so a free slot always leaves
a free descriptor, and the credit grants count slots only. A 31st descriptor
could never be used.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Action
   * - first beat
     - assembler
     - the packet takes the slot in the next-slot register, which always holds
       the lowest slot of the free map; its words are written from the slot's
       first word on
   * - last beat
     - assembler
     - the credit returns; in the next cycle the slot leaves the free map and
       the free count, and no beat is taken, while the next lowest free slot
       is registered
   * - descriptor
     - window
     - written above the last entry, with its slot
   * - release
     - window
     - the descriptor is marked free in place
   * - compaction
     - window
     - in a cycle with no other table event, the first free entry is removed,
       the entries above it move down by one, and its slot is sent to the
       assembler in a register
   * - slot return
     - assembler
     - the slot re-enters the free map and the free count; the window's
       register also opens the assembler's gate for that cycle

A credit is granted when, after the grant, the free slots less the reserved
ones still hold one slot for each higher priority that has no credit. The free count falls one
cycle after a credit returns, when the reserved total falls too, so the two
never disagree.

The next-slot register is loaded in every cycle from the free map as it will
be in the next cycle, so it never holds a slot that is leaving. In the pause
after a last beat it still holds the leaving slot, and no beat is taken then.
A credited packet always finds a free slot there, because its credit is
counted among the reserved ones, which never exceed the free slots. Only a
credited packet is written. A packet without a credit, or one that breaks a
length rule, is dropped at the beat that shows it, and that beat is not
written, so no write goes past the 34th word of the slot. A dropped packet's
slot never left the free map, and nothing is returned for it. A packet whose
last beat was taken is past assembly: a later flush does not drop it, and it
keeps its slot and receives its descriptor. The entries stay in arrival order, so the oldest ready entry
of a priority is the first one, and no head pointer is needed. Writes and
replay reads stay inside one slot's 34 consecutive words, so the alternate
write and read cycles of the banks, the 36-cycle rate of a maximum packet and
the latency of an acknowledgement are unchanged. The pause of one cycle after
each last beat costs one cycle in 18 for maximum packets, which the replay
writes (two words every other cycle) take longer than anyway.

Fabric credits
--------------

A stream of short packets of one priority is held by the credit round trip,
not by the line. A priority with C credits can start at most C packets per
round trip T, so its rate is C / T, while four priorities together reach the
rate R4 that the transmit window and the line allow. One priority reaches R4
when C >= R4 x T. Release 1.0 had C = 2, and the ``workload`` run of r006
measured R4 at 250 packets per 1,000 lclk cycles for 8-byte packets and 111
for 64-byte ones, against 125 and 80 for one priority.

The round trip T is the period of the credit loop: from a first beat taken on
``s_axis`` to the first beat that the same credit lets the fabric start next.
It holds the outbound FIFO crossing (the write, the two-flop pointer
synchronizer and the read), the assembler taking the last beat, the credit
count and the room flags (two lclk cycles), the grant and its Gray register,
the credit's crossing back (two flops in fclk and the registered credit flag),
and the fabric's one registered fclk cycle. From the rates of r006,
T = 2 x 1,000 / 125 = 16 lclk cycles for 8-byte packets and about 25 for
64-byte ones, whose four beats the assembler takes at one every two lclk
cycles. The testbench measures the part inside the block, from the lclk edge
after a first beat to the edge at which the fabric samples ``s_axis_credit``
high with the returned credit, in the ``workload`` run for each clock phase
that it runs (``FIGURE credit_round_trip_cycles``, the worst 8-byte case). It
read 14.1 to 14.9 lclk cycles for 8-byte packets and 22.9 to 23.6 for 64-byte
ones over the four phases, and the loop period, up to the next first beat on
the returned credit, 16.2 and 25.0, the same in both releases.

For 8-byte packets C >= 0.25 x 16 = 4, and for 64-byte ones
C >= 0.111 x 25 = 2.8. Release 1.1 therefore grants four credits per
priority. Three would fit the present 2-bit credit counters and add no flop,
but give 3 / 16 = 188 packets per 1,000 cycles for 8-byte packets, short of
the four-priority rate. Four meets C >= R4 x T with no margin, so a phase of
the two clocks that lengthens T by one cycle costs one packet in 17; the
``workload`` run measures the rate at each phase that it runs, and the goal of
release 1.1 (237 per 1,000, 95% of R4) allows for that. Five would leave one
priority 15 outstanding packets with the acknowledgements held, below the
window of 16 that the requirements allow. Four needs a third bit in
each priority's credit counter and a fifth bit in the reserved total
(4 x 4 = 16), five flops in all. The grant pacing of one grant every three
lclk cycles allows 333 grants per 1,000 cycles, more than R4, and the 3-bit
Gray counts that cross into fclk hold up to seven credits outstanding, so
neither changes.

The count costs room in the replay buffer. With the acknowledgements held,
the three idle priorities keep 12 slots instead of 6, so one priority reaches
18 outstanding packets instead of 24. That still covers a round trip of
18 x 36 = 648 lclk cycles of maximum packets at the full rate. For short
packets of one priority, 18 slots cover a packet's life from grant to release
of 18 / R4 = 72 lclk cycles at the four-priority rate, so the one-priority rate
is the least of C / T, R4 and 18 / L for a packet life of L cycles. About 50 of
those cycles are spent inside the block (26 to 28 to the line, the
acknowledgement and the release), which leaves about 20 lclk cycles (16 ns)
for the PCS, the SerDes and the partner's own latency. The testbench's
partner answers at once. A longer link round trip lowers the one-priority
rate of short packets in release 1.1 below 4 / T, and beyond a life of 144
cycles 18 / L falls below release 1.0's 2 / T, so release 1.1 is then slower
for one priority than release 1.0. After a reset or a flush with at least 16 free
slots, the 16 grants come one every three lclk cycles, the last 45 cycles
after the first, and priority 0 receives its first credit 36 cycles after
priority 3. With fewer free slots the grants go highest priority first until
the room rule stops them.

Latency of an acknowledgement
-----------------------------

A received packet's last data symbol is sampled at ``pcs_rx_*`` at edge 1,
and its packet-accepted is on ``pcs_tx_*`` at edge 9, where the PCS samples
it, eight cycles later and one cycle inside the limit of nine. Each edge from
1 to 8 below is one register stage of the receive and transmit units.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 1
     - lane register takes the last data symbol
   * - 2
     - lane register takes the ending control symbol (when the data ended in slot 1)
   * - 3
     - retiming register at the notch corner, the first behind the receive gate
   * - 4
     - classification, CRC-5, delimiter detection
   * - 5
     - CRC-16 residue, ackID and room checks, accept decision
   * - 6
     - control symbol built with its CRC-5 and merged into the outgoing slot pair
   * - 7
     - retiming register at the notch corner
   * - 8
     - lane register at the pins
   * - 9
     - the PCS samples the packet-accepted

Regional clock gates
--------------------

The five gates sit at the lclk trunk root at the notch corner. Each region's
pipeline carries a valid bit in every stage, and each enable includes any valid
bit still set, so a gate closes only after its pipeline has drained.

.. list-table::
   :header-rows: 1

   * - Gate
     - Behind it
     - Enable
   * - receive
     - receive pipeline from the retiming register to the queue write staging
     - a non-idle kind in the lane registers, or a drain counter reloaded with
       the pipeline depth on each one
   * - queue
     - inbound-queue macros, queue control, lclk side of the inbound FIFO
     - a queue write or read in the next cycle, a commit or rewind from the FIFO unit, reset
   * - assembler
     - lclk side of the outbound FIFO, line packing, slot map, credit grants
     - outbound FIFO not empty, a packet in assembly, fewer than four credits held by some priority (release 1.0: two), a slot returned by the window, a flush, reset
   * - transmit
     - transmitter pipeline and the replay macros
     - a packet being sent or replayed, an assembler write in the next cycle, reset
   * - window
     - descriptor window
     - an allocation, acknowledgement, restamp, rewind, compaction or timeout check due, reset

The gate enable's budget is the period less the launch latency through the
trunk, the uncertainty, the gate's setup and the scan multiplexer:
800 - 1.05 x 350 - 25 - 20 - 18 = about 370 ps. An enable term that starts more
than about 150 um from the notch corner is registered near the gates one cycle
earlier.

Clock trunks
------------

lclk enters on the notch's top edge, 1.8 um left of the notch corner, where
the two arms of the L meet. The five regional gates (``ICGx5``) stand in a
column just above the pin, one to a row, with the root buffer of the ungated
branch (``BUFx12f``) above them. Each of these six cells drives a trunk of its
own on M6 and M7, 0.16 um wide at double spacing, to a tap buffer
(``BUFx16f``) at the centre of its flops. Below each tap the tree builder
makes a leaf tree of ``BUFx12``, ``BUFx8`` and ``BUFx4`` cells with a skew
bound of 20 ps. ``flow/cts.tcl`` finds the gates and the lclk pin by name and
places the column and the taps from them.

Because the column stands in the corner, every trunk leaves it into one arm or
the other. The receive trunk runs east on M6 along the notch's top edge and
down to its tap. The queue trunk runs east on M6 into the receive arm. The
assembler trunk runs north on M7 to the centre of its flops below the outbound
FIFO. The transmit trunk climbs on M7 beside the notch's right edge and turns
west on M6 into the transmit arm. The window trunk runs south on M7 and east
on M6, and the ungated one east and south to its tap beside the column. The
table below was read from the routed layout of release 1.5 (run r011) by
``make trunk-table`` (``scripts/trunk_routes.py``).

.. include:: trunk_routes.rst

The latest branch sets the target, and every other branch gets ``BUFx2``
delay cells ahead of its gate or root buffer until its mean arrival is within
10 ps of that target. A delay cell ahead of a gate moves the gate's clock pin
later too, so its enable gains back the time that the branch was delayed. The
finishing stage balances the branches again on the extracted wires. In the
release run r008 the queue branch is the latest (mean 256.9 ps at SS) and
the window branch the earliest of the gated ones (236.3 ps), and the worst
gate enable meets setup against its own gate's clock with 45.5 ps to spare
(window gate). In r010 (release 1.4) the receive branch is the latest (mean
265.3 ps), the transmit branch the earliest (252.9 ps), and the worst
regional gate enable keeps 27.0 ps (queue gate). In r011 (release 1.5) the
transmit branch is the latest (mean 269.3 ps), the window branch the
earliest (255.5 ps), and the worst regional gate enable keeps 22.2 ps
(queue gate).

The ungated branch clocks the lane registers, the control-symbol merge, the
link-maintenance controller, the counters, the status mirror, the
configuration copy and the lclk side of the crossings, 1,398 flops in r008.
With the 8,487 flops behind the five gates, 85.9% of the lclk flops are gated.

The 20 memory clock pins are taken off the trees before they are built. Each
branch that clocks memories (queue, assembler and transmit, and fclk) gets a
memory tap (``BUFx12f``) beside the branch's tap, fed from its trunk (fclk's
from its pin), and each memory clock pin gets a leaf buffer of its own beside
it (from release 1.4 the memory's clock gate, see Power). When the tree is
built, delay cells set each memory's clock about 60 ps ahead of the mean of
its registers, which pays for the memories' long hold times out of their
setup slack. In r008 the clock tree stage reports leads of 43 to 65 ps at SS,
and in r010, with the gates, 13 to 62 ps. On the routed layout of r012,
with extracted wires, ``make check-final`` gives leads of 12.5 to 57.7 ps at
SS and 7.1 to 37.8 ps at FF (r011: 17.2 to 55.9 ps and 9.1 to 38.8 ps). The fclk
memory tap is meant to stand at the fclk pin, but no row is left between the
two FIFO pairs there, so placement moves it to the first free site east of the
inbound FIFO.

fclk enters at the centre of the top edge, between the outbound and inbound
FIFO pairs, and rclk on the right edge between the lower two inbound-queue
pairs. Each has one tree without gates, built from its pin by the tree
builder under the same skew bound.

.. figure:: images/clock_trunks.png
   :width: 720

   Routed layout of r011 (release 1.5), drawn by ``make clock-image``. The flops of each
   branch are coloured (receive green, queue yellow, assembler blue, transmit
   magenta, window red, ungated dark green, fclk and rclk purple). The gates,
   taps and trunks are cyan, and each label stands at its branch's tap.

The table below gives, for each branch and clock, the arrival of the clock's
rising edge at the flops, in ps from the clock pin. Earliest, mean and latest
take each flop's arrival midway between its early and late value, and the
skew is latest less earliest. The last column is the latest late arrival of any
flop, which is judged against the limit of 350 ps. The limits of
350 ps and 80 ps hold for lclk and fclk over all of their flops, gated or
not. ``make clock-table`` writes the table with ``scripts/clock_report.tcl``,
one corner in a session of its own, from the routed DEF that ``CLOCK_DEF``
names. Its figures come from the release run r011 of release 1.5, as its
header says.

.. include:: clock_table.rst

Spare cells
-----------

Release 1.2 carries spare cells, so that a fix found after tape-out changes
metal only. A fix takes its logic from a nearby group of spares by cutting
their inputs off the tie cells and routing the design's nets to them. This
section derives what a group holds, where groups stand and what they cost.

The fixes they serve
~~~~~~~~~~~~~~~~~~~~

The largest fix seen so far is release 1.1's credit change. Its patch added
164 gates of 27 kinds and five flops, 40 of its 41 changed register inputs
in the assembler and one in the ring node. The most common kinds were
``INVx1`` (35), ``AO32x1`` (33), ``AND2x2`` (12), ``OR2x2`` and ``FAx1``
(9 each). A metal-only fix can't choose its cells, so its logic must be
mapped onto the kinds that the spares offer. The assembler's RTL mapped with
the flow's cells has 2,611 gates, and mapped with only the spare kinds below
3,436, 1.32 times as many (``make spare-mapping``, an open synthesis of that
one module at SS). At that ratio the credit change needs about 216 spare
gates, of which 44% are ``AO21x1``, 24% ``AND2x2``, 12% ``INVx1`` and 5% or
less each of ``NAND2``, ``OR2``, ``AO32``, ``NOR2`` and ``XNOR2``, and five
flops.

The usual small fixes need far less, but they need it close to any control
register:

- an inverted or extra term in a condition: one ``INVx1``, ``AND2x2`` or
  ``AO21x1``;
- a changed reset value: every register of the block resets synchronously
  through its D logic (only the reset synchronizers have an asynchronous
  reset), so a reset value is changed with one ``INVx1``, ``AND2x2`` or
  ``OR2x2`` in the D path, and no flop is replaced;
- one or two state bits added to a controller: one or two flops, with their
  next-state logic of two to six gates;
- a register field's decode: an address compare of up to eight bits, about
  four ``AND2x2`` or ``AO21x1`` and one ``XNOR2x2`` per changed bit.

The group
~~~~~~~~~

Every group is the same, which keeps the distance rule below the same for
every kind. Its mix follows the mapping above. The gates are the kit's LVT
cells that the flow already uses, at their smallest drive, since a fix's
nets are short. ``BUFx2`` drives a longer fix route.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
     - Area (um\ :sup:`2`)
   * - ``AO21x1_ASAP7_75t_L``
     - 4
     - 12
     - 0.350
   * - ``AND2x2_ASAP7_75t_L``
     - 3
     - 6
     - 0.262
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 2
     - 0.087
   * - ``NAND2x1``, ``NOR2x1``, ``OR2x2`` (``_ASAP7_75t_L``)
     - 1 each
     - 6
     - 0.262
   * - ``AO32x1_ASAP7_75t_L``
     - 1
     - 5
     - 0.117
   * - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - 2
     - 0.160
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 1
     - 0.073
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - 4
     - 0.365
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - 
     - 0.175
   * - group
     - 20 cells
     - 38
     - 1.851

The flop is the design's own scan flop (``SDFHx1``, output ``QN`` only), so
that a fix can join a used spare to the nearest scan chain in metal, by
cutting ``SI`` and ``SE`` off the tie and routing the chain through it. A
used spare flop that is not joined to a chain is not tested by scan, and the
fix must say so. The group has one flop, since release 1.1's five flops are
far fewer than the groups within reach of the assembler, and a flop is a
fifth of a group's area.

Every input, the flop's ``CLK`` included, is tied low by a ``TIELOx1`` cell
of its own group, at most 12 inputs to a tie cell, so a tie net stays within
its group and a fix cuts it next to the pin that it frees. The outputs are
left unconnected. Every spare cell's name starts with ``spare_``
(``spare_g042_ao21x1_3``, ``spare_g042_tielo_1``), so a later ECO's
``[frozen] except`` can name them. The sign-off command's ``structure``
check asks for no ``[[allow]]`` entry for them (see run r008).

Distance
~~~~~~~~

A fix adds a route from the design's net to the spare and back, and the
spare's own delay. Worked from the Liberty tables at SS, with an ``INVx1``
driver, the platform's signal wire (32.3 ohm and 0.173 fF per um), the spare
in series, the slew that both legs lose and the flop's setup against it, an
``AO21x1``, the most common kind, costs about 28 + 2.1 d ps at a distance of d
um. At 12 um the kinds cost 44 ps (``AND2x2``) to 60 ps (``XNOR2x2``), the
``AO21x1`` 48 ps. ``make spare-trial`` puts spare ``AO21x1`` cells in series
with assembler flops of the routed layout and times them on global routes;
on release 1.2 (run r008) the cost was within 6 ps of the formula up to
12 um and 7 to 9 ps below it at 25 um. The release keeps 15 ps of setup
margin.

The setup slack of the control units' flops on the routed layout of release
1.1 (run r007's layout, read by ``scripts/unit_slack.tcl`` at SS with the
flow's extraction) is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Worst (ps)
     - 1% (ps)
     - 10% (ps)
     - 25% (ps)
   * - assembler
     - 630
     - 21.1
     - 68.2
     - 144.9
     - 162.2
   * - link-maintenance controller
     - 147
     - 46.6
     - 49.4
     - 55.7
     - 94.6
   * - receive parser
     - 651
     - 22.0
     - 25.0
     - 43.3
     - 134.3
   * - inbound queue control
     - 1,000
     - 26.0
     - 40.8
     - 96.1
     - 171.0
   * - all other flops
     - 9,090
     - 35.4
     - 97.7
     - 137.4
     - 175.7

At 12 um an ``AO21x1`` fix with the margin fits a path with 63 ps of slack:
90% of the assembler's and the queue control's flops, 80% of the
link-maintenance controller's and 75% of the receive parser's. In all other
logic, a fix at 25 um costs about 80 ps and fits the flops with 96 ps, 99% of
them (the 1% point is 97.7 ps). A nearer spare does not help the tightest flops: a spare gate with no
wire and the margin needs 35 ps. In release 1.1, 42 control flops had less,
39 of them in the receive parser at the end of the CRC-16 and ackID paths
(the acknowledgement queue ``u_rx.u_response.entry_q``, ``expected_ackid_q``,
``input_state_q`` and the accept and not-accept events), and three of the
assembler's credit counters. In release 1.2 (run r008) 70 had less, 67 of
them in the receive parser. A change to these registers is a base-layer
change; ``make unit-slack`` lists them for the layout at hand.

Every design cell of the assembler, the link-maintenance controller, the
receive parser (``u_rx``) and the inbound queue's control therefore has a
group within 12 um, and every other design cell one within 25 um, Manhattan,
from cell centre to the nearest spare of each kind. The rule covers one
flop: a second state bit takes the flop of the next group, 13 to 19 um away
in the control units of release 1.2.

The rule per cell does not size the spares for a large change in one place.
Release 1.1's change sat in the assembler's credit and grant logic, whose 48
registers stand within a patch of about 7 x 14 um. Its 216 spare gates need
95 ``AO21x1``, the kind in shortest supply, so 24 groups, and at 12 um no
more than seven groups stood near it in the first placement. That logic is
the most likely to change again, so groups stand on a 5 um grid over it, to
12 um beyond its registers, and at least 24 groups stand within 12 um of
them (``make spare-report`` checks the count).

Clocks and resets
~~~~~~~~~~~~~~~~~

The spare flop's clock is tied low like its other inputs. A fix connects it
in metal to the nearest leaf net of the clock region that the new register
belongs to (one of the five gated lclk regions, the ungated lclk tree, fclk
or rclk). A spare left on a clock leaf would be ready for one region only,
would be balanced into that tree, and would add its clock pin's power in
every cycle. In the control units a flop of the same region stands within
about 6 um of the spare flop. Elsewhere the leaf wire can reach the spare
distance of 25 um: with the clock pin that is about 4.1 fF, 7 ps later on a
``BUFx4`` leaf (12 um: 2.2 fF, 3.6 ps), which the skew target of 80 ps takes. Hold on the paths into and out of the new flop must
then be checked at FF.

A spare flop on a gated leaf is clocked only while its region's enable is
high. A new bit that must see an event outside the enable's terms needs that
event ORed into the enable too. One group stands within 4 um of the five
gates, whose worst enable keeps 68 ps of slack, so one gate fits there.

A fix's reset comes from the unit's own synchronous reset net through a gate
in the D path, as in the design's registers.

Placement
~~~~~~~~~

Spare groups are made after global placement, when the design cells' places
are known, at points on a 25 um grid over every placement region, then on a
12 um grid over the bounding box of each control unit's cells where a cell of
that unit stands within 6 um, on the 5 um grid over the credit and grant
logic, and then at any design cell still farther from a group than its
distance less 4 um (``flow/spares.tcl``). Each group of the first two grids
stands at the least crowded row point within 2 um of its grid point, so
legalization moves few design cells for it. After legalization, and again
after the repair that follows the clock trees, the same script adds a group
wherever a moved or added cell is out of reach. The 4 um leave room for the
cells that the repairs of routing and finishing move or add later. A group's cells stand in two rows from its point; legalization
moves them with the design cells. Made earlier, unconnected cells would be
pulled together by the placer. The cells and their tie nets are set
don't-touch, so repair, the clock tree builder and the router leave them.
They are made after the scan chains are stitched and join no chain: their
inputs are tied, and a used one joins a chain by the fix above.

Cost
~~~~

In the layout of release 1.2 (run r008) the grids and the cover passes gave
190 groups of 20 cells, 3,800 cells and 352 um\ :sup:`2`. That is 3.9% of
the standard-cell area of the final layout (8,996 um\ :sup:`2`, taps, fill
and decaps left out), well above the usual 1 to 2%: 152 of the groups stand
over the control units, 67 of them in the assembler's region with the 5 um
grid over its credit and grant logic, to keep the 12 um distance and room
for a change of release 1.1's size. Fewer spares would mean giving up one
of these two aims. The spares raise the utilization over the L by 1.1 points, to 57.0%.
Liberty gives a group 9.7 nW of leakage at TT with its inputs low and 92 nW
at SS, about 1.8 uW and 17 uW for the whole block, under 2% of the block's
leakage. They have no load and no switching power. What they cost in timing
is given in run r008.

Decoupling
----------

Release 1.2 places the kit's decoupling cells (``DECAPx1`` to ``DECAPx10``,
LVT) in free sites of the rows, where a local charge reservoir does the
most: beside the cells that switch every cycle with the largest loads,
around the memories, and over the logic with the highest drop.

Where and how much
~~~~~~~~~~~~~~~~~~

``flow/decaps.tcl`` fills free sites, widest cell first, in three passes:

#. Beside every driver of a clock net (the five gates, the root buffer, the
   trunk taps, the leaf buffers, the delay cells and the memory clock
   buffers, about 600 cells): up to 2.4 um of decap width within 2 um of the
   driver. These cells switch their whole load on both edges of every
   cycle.
#. Along each memory: up to 12 um of width within 3 um of the macro's edge,
   where its supply pins meet the grid and its read current is drawn.
#. Over the highest static drop on VDD, read by the grid analysis at SS
   before detailed routing: the 10 um bins in order of falling voltage get up
   to 12 um of width each, until 1,200 um of width is placed. The drop map
   follows the power density of the busiest logic.

The fixed outline at 52% starting utilization leaves about 14,000 um\ :sup:`2`
of free sites once the tree, repair and spares have taken theirs (44% of the
L). The passes above place about 700 um\ :sup:`2`, about 5% of that room,
and leave the rest to filler cells and to a later base-layer ECO. Counted as
cells, they would lift the utilization over the L by 2.2 points, still
within the range of 50 to 65% that the project's floorplan check holds the
placed design to. That figure leaves them out, as it does filler and tap
cells.

Pass 3 follows the drop map of the grid analysis in the flow, which takes
the tools' default switching activity, since the workload's activity is
known only after sign-off's own simulation. Its hot spots lie elsewhere than
sign-off's (release 1.1's worst drop was at the crossing FIFOs' register
files). Passes 1 and 2 place what the free sites near each driver and
memory allow, so densely placed drivers get less than their share; run r008
gives each pass's shortfall.

Capacitance and leakage
~~~~~~~~~~~~~~~~~~~~~~~

The platform's Liberty files hold no decap cells, so neither the flow nor
sign-off's power figure knows their capacitance or leakage. ``make
decap-table`` measures both with ngspice from the kit's own cell netlists
and device models:

.. include:: decap_table.rst

The capacitance comes from the netlists without wiring, and the kit's
extracted netlist of ``DECAPx10`` gives about a quarter more (5.4 fF against
4.0 fF at TT). The leakage is gate tunnelling alone, since every transistor
of these cells is on with no voltage across it.

In the layout of release 1.2 (run r008) the three passes placed 4,506 cells
(2,301 beside 544 clock drivers, 203 along the memories and 2,002 over the
highest drop): 880 ``DECAPx10``, 756 ``DECAPx6``, 677 ``DECAPx4``, 1,212
``DECAPx2`` and 981 ``DECAPx1``, 699 um\ :sup:`2` with 7.8 pF and 44 nW of
leakage at TT. The block switches about 139 pF a cycle (85 mW at 0.7 V and
1.25 GHz), so the decaps hold about 6% of one cycle's charge. They are a local reservoir at the
clock drivers and the memories; the block's main decoupling remains the
capacitance of its idle logic and of the grid.

What reads them
~~~~~~~~~~~~~~~

Decaps are placed before detailed routing, so the router sees them, and
their supply pins are joined by the global connections like every other
cell's. Placed after routing, as the fill is, they can break spacing to wires
already drawn, which is why the finishing stage still fills with filler cells
alone. The decaps are physical cells with supply pins only: the GDS holds
them, LVS traces their supply pins to the grid, the netlist without supply
leaves them out, and the netlist with supply lists them. Sign-off's power and
IR checks read Liberty, so their leakage is not in the power figure and they
draw no current in the drop analysis. The drop analysis is static, so the
decaps' effect on dynamic droop is not measured by any check of this
project.

Release 1.3: a metal-only ECO
-----------------------------

Release 1.3 corrects the faults of release 1.2 that the design review's
seventh table lists (R7-1 to R7-5) on release 1.2's routed database, with
every base layer kept: the change is built from the spare groups, each gate
of it a spare whose inputs leave their tie-low net for the design's nets, and
each changed input of a released cell moved onto a spare's output by metal.
No cell is added, removed, moved or resized. ``eco/errata/rtl.patch`` is the
change in RTL and ``eco/errata/spares.tcl`` the same change in spare kinds,
written by hand against release 1.2's netlist; the equivalence checker proves
the patched netlist equal to the patched RTL before the layout is touched and
sign-off proves it again on the layout.

Each change is written for the spares: the least logic, of the kinds that a
group holds, where its value is used or sent rather than where it is made, so
that no gate goes in series with the 70 receive-parser and control flops that
have less than 35 ps (``make unit-slack``). The flops have an inverted output
only, so a gate that reads a register reads its complement.

.. list-table::
   :header-rows: 1

   * - Finding
     - Change in the netlist
     - Spares
     - Slack of the path on release 1.2 (ps)
     - Distance (um) and cost (ps)
   * - R7-1, link-response at initialization
     - the data input of ``u_tx.u_link_ctrl.event_response_q`` takes
       take_response OR take_initial, so that the window takes the
       initialization's link-response as a recovery's; the window and its
       compare are untouched
     - 1 ``OR2x2``
     - 389 at the flop's data input
     - 4, 36
   * - R7-2, causes
     - the five outputs of ``u_rx.u_response.ack_req_param1`` are translated
       on their way into the merge, which queues or sends them: a function of
       five bits that maps 00101, 00110 and 00010 to 00010, 00101 and 11111
       and passes the other codes that arrive (00001, 00100, 11111, 10000).
       At the receive parser, where the codes are made, the responses' flops
       have 14 to 38 ps and the merge side 243 to 275 ps
     - 2 ``INVx1``, 1 ``OR2x2``, 3 ``AND2x2``, 3 ``AO21x1``, 1 ``NAND2x1``,
       1 ``NOR2x1``: one group's worth, three gates deep
     - 243 from the flops
     - up to 12, 3 x 28 + 2.1 x 12 = 109
   * - R7-3, status sent
     - the no-status-sent term that the counter's bits read (one net of the
       merge's placement decode, high when no status is sent, read by the
       counter's hold and carry gates) becomes that term OR (error-free
       status received = 0), so the counter holds until a status has been
       received: one ``AO32x1`` with the three inverted count bits on its
       first term and the net on both pins of its second; the merge's own
       load of the net stays
     - 1 ``AO32x1``
     - 281 at the counter
     - 7, 43
   * - R7-4, command at end-of-packet
     - the loads of ``u_rx.u_packet.discard_q`` read discard OR command, so a
       packet that ends in the command's cycle is discarded like one that
       goes on (outside a packet the flag is unused until a start sets it);
       the command's flop stands 19 um from the parser's gate, and a term
       with ``in_packet_q`` as well put that register's late path in series
     - 1 ``AND2x2``
     - 81 from ``discard_q``
     - 11, 51: the one change near the margin
   * - R7-5, link-request timeouts
     - the data input of ``u_tx.u_link_ctrl.error_count_q`` takes its old
       value OR (link-request expired AND link up AND NOT reset AND NOT a
       link-response taken in that cycle); the expired term is a net of the
       release (the timer compare) and the link-response term is R7-1's
       ``OR2x2``
     - 1 ``NOR2x1``, 1 ``AO32x1``
     - 235 at the flop's data input
     - up to 53 (the reset and link-up nets are far from the counter),
       2 x 28 + 2.1 x 53 = 167
   * - ``ID`` 1.3
     - bit 0 of the read value gains a term for address word 0: the
       ring node's read multiplexer folded the constant away, so there is no
       tie net to invert; one ``NOR2x1`` of two address decodes of the
       release gives word 0, one ``OR2x2`` adds it to the bit
     - 1 ``NOR2x1``, 1 ``OR2x2``
     - about 2,000 (rclk)
     - up to 39, 2 x 28 + 2.1 x 39 = 138

Slack is the worst setup slack at SS of the paths through the changed pins,
read on release 1.2's routed layout with its extraction (run r008's
database). Distance is to the pin farthest from the nearest free spare of the
kind, from that layout's placement; cost is the formula of "Distance" above
for each gate in series. In all, 18 gates of 190 groups are used; no spare
flop is needed, so no clock leaf or scan chain changes.

Rules of the mapping. The group holds ``TIELOx1`` only, so an input that
needs a constant one takes the term's net on both pins (as R7-3 and R7-5 do)
or an ``INVx1`` from a tie. Each change also adds a pin and wire to the nets
that it taps (R7-5 reaches the reset and link-up nets up to 53 um away), which
slows their other endpoints; the changed pins are timed first, and sign-off's
timing of the whole ECO layout covers the rest. The router may use M1 to M7
for the changed nets, so every signal metal and via mask of those layers may
change, and M8 and M9 (the supply) do not; the base layers, the cells and
their places, do not change. Capture through the new gates and the ``ID``
read change what a production scan or ``ID`` test of release 1.2 expects, so
the test program of 1.2 needs new patterns for 1.3.

``make eco-estimate`` connects the spares that the ECO's script chooses and
times the changed pins on placement estimates, before any route. On release
1.2's database it gave, worst setup slack at SS before and after the change:
R7-1 382 and 339 ps, R7-2 240 and 166 ps, R7-3 458 and 404 ps, R7-4 86 and
38 ps, R7-5 238 and 188 ps, ``ID`` 1,933 and 1,928 ps; no hold slack fell
below 50 ps at FF. R7-4 took three mappings: one ``AO32x1`` for discard OR
(command AND in packet) gave 28 ps, an ``OR2x2`` and an ``AND2x2`` gave 3 ps
wherever the ``OR2x2`` stood, since the command and ``in_packet_q`` then both
passed two gates, and the ``AND2x2`` of discard and command alone gave 38 ps.

Power
-----

Release 1.4 builds release 1.3's function on new base layers at lower power.
The breakdown (``make power-table``, generated into the power table page)
measured release 1.3's ECO layout of r009 and release 1.4's baseline, the
folded sources laid out with no power change (84.9 mW, within 0.4 mW of
release 1.3 in every line below). Release 1.3 draws 84.6 mW on the
``workload`` run, at sign-off's typical corner:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share (%)
   * - memories' fixed figure of the specification
     - 28.0
     - 33
   * - memories' clock pins (16 lclk, 4 fclk)
     - 32.6
     - 39
   * - memories' leakage and data pins
     - 2.2
     - 3
   * - flops (their clock pins about 10.8)
     - 11.9
     - 14
   * - clock-tree cells
     - 5.3
     - 6
   * - logic
     - 4.5
     - 5

The memories' Liberty charges 1.345 pJ on every clock edge, whether the
memory is enabled or not, and a memory's clock runs in most cycles while its
enable is high in few (the shares below are the duty of each memory's clock
and enable pins in sign-off's activity of r009): a replay bank is clocked in 90% of lclk cycles and
enabled in 13 to 50%, the outbound FIFO's banks in all fclk and 95% of lclk
cycles for writes in 40% and reads in 32%, the inbound FIFO's read port in
every fclk cycle for reads in 6%. The memories' clock pins are the largest
line of the breakdown, so the first cut goes there.

Standard-cell leakage is 1.03 mW at SS (100 C) against 0.12 mW at TT,
sign-off's power corner, and 86% of it is LVT. The leakage target is judged at
SS by the project's own script, so the second cut is the cells' flavour.

.. list-table::
   :header-rows: 1

   * - Cut
     - Cause in the breakdown
     - Estimated saving
     - Cost
     - Hazards
   * - a clock gate at each memory clock pin, enabled by the memory's own
       enable (``ce``, ``wen``, ``ren``)
     - memories' clock pins, 32.6 mW
     - about 22 mW: each pin then toggles only in enabled cycles
     - 20 gates (``ICGx4``), about 0.3 mW; each gate replaces the leaf
       buffer at its memory, and its delay is about 35 ps more, so the
       memories lead their registers by less than the 60 ps of release 1.2
       where no delay cell stood ahead of the leaf (measured per memory in
       r010); each enable meets setup at the gate's own clock pin, which
       comes earlier than the memory's by the gate's delay
     - a memory that sees no edge while disabled must hold its read data
       (the memory does so when disabled, so the result is the same); the
       gate must open in the first cycle of an access, including the first
       after a reset; in shift ``scan_en`` holds the gate open, and the
       wrapper's own term (``ce & ~scan_en``) holds the memory disabled
   * - the slower flavour of each routed cell where its slack allows (SLVT
       to LVT, LVT to RVT)
     - leakage at SS, 1.03 mW, 86% LVT
     - about half of the leakage at SS, by estimate from the share of cells
       with slack (RVT leaks about a sixth of LVT at SS); about 0.05 mW at
       sign-off's typical corner
     - no area and no wire; setup margin at SS kept at 22 ps in the flow,
       timed with the SDC's 5% derates and uncertainties on the flow's own
       extraction; hold improves
     - slew and capacitance limits of weaker drivers (each miss takes the
       swap back); the clock trees, clock gates and spares keep their
       flavour
   * - register clock gates (not taken in this release)
     - flops' clock pins, about 10.8 mW; 433 register groups of 8 bits or
       more could save at most 8.5 mW, the largest ten 1.54 mW
     - about 3 mW for the largest 40 groups, in practice
     - each gated group needs its own tree under ``-clk_nets`` and a
       balance against the trunk; about 40 more gated branches
     - skew and hold of new branches; a register beside a crossing or in
       the first cycle after reset (the largest group, ``u_mirror.snapshot_q``,
       takes the ring's value across a crossing)
   * - clock trees for power (not taken)
     - clock-tree cells, 5.3 mW, of which lclk leaf buffers 4.4
     - under 1 mW
     - insertion of 280 ps against 350 would grow by up to 84 ps with RVT
       buffers, whose delay at SS is about 30% more; the trees are balanced
       by hand
     - skew of the gated branches
   * - quiet data buses (not taken)
     - memories' data pins and logic switching, together under 7 mW
     - under 1 mW
     - a hold register on each bus
     - none measured

The first cut reaches the power target by estimate (about 62 mW at the
typical corner, 26% below release 1.3) and the second the leakage target at
SS, so the last three are left for a later release and listed as open. Outline, pins and memory places stay release 1.2's, since no line of
the breakdown points at a memory's place.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory wrapper (``srio_sram_256x64``, ``srio_regfile_64x64``) holds a
``srio_clock_gate`` on each of its memory's clock pins, enabled by the same
signal as the memory's port and by ``scan_en`` as its test enable. The gate's
latch takes the enable while the clock is low, so a memory enabled in a cycle
sees that cycle's rising edge, and one disabled sees none, which is exactly
what a disabled port does with an edge. The gates need no new enable logic
and change no register.

In the layout each gate stands at its memory's clock pin, fed from its
tree's memory tap, in the place of the leaf buffer of release 1.2. Delay cells
ahead of the gate still set the memory's lead. Each gate enable is timed at
SS against the gate's own propagated clock like the regional gates'
(``gating_share`` lists every gate).

Flavour by slack
~~~~~~~~~~~~~~~~

The flow places, builds the trees and routes in LVT and SLVT as before. Once
routed and repaired, the swap stage (``flow/vt_swap.tcl``) times the
extracted wires at SS and FF and moves cells one flavour slower, first SLVT
to LVT and then LVT to RVT, each pass in rounds from the cells with the most
slack down to 25 and 35 ps. After each round it takes
back every swap of that round on a path below 22 ps of setup at SS or 10 ps
of hold at FF, and every swap on a driver beyond a slew or capacitance
limit, and such a
cell is not swapped again in that pass. It writes the swaps as a list, and
the last stage applies them to the routed database, which keeps every wire,
since each twin has its cell's footprint and pins. The clock trees, with the
delay cells and gates on them, stay LVT, because their insertion has 70 ps to
spare and RVT could take more than that. The spare cells stay LVT for the
fixes that they serve, and the synchronizer flops keep their flavour, because
a slower flop resolves metastability more slowly.

From release 1.5 on, the swap also keeps the slack that a metal fix needs in
the control units (design review R8-17). Every register that ``make
unit-slack`` counts keeps at least its slack before the swap, or 40 ps where
that is less: the spare plan's 35 ps plus 5 ps, about what one flavour step
adds to a small gate at SS. A cell on a path into such a register is not
swapped while its own slack is below 40 ps, and a round that still takes a
register below that level has its swaps on that register's worst path, and
else in its cone, taken back. ``make unit-slack`` times the layout before and
after the swap and fails when a register is below 35 ps after the swap that
was not below it before. In release 1.4, which had no such rule, 157 control
registers ended below 35 ps.

RTL freeze
----------

The RTL is frozen at commit ``1b058b7``, the RTL of the whole sign-off r004.
From there on an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason. Coverage runs in CI from the
freeze on.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``f8cfe7a``
     - replay buffer in 30 slots freed per packet, window compacted in
       arrival order, ``WINDOW_DEPTH`` 30, six unused package parameters
       removed
     - design review R3-2 (a retried packet blocked the responses behind it),
       and the lint report for the parameters

Release 1.1 left ``rtl/`` as released and changed the RTL by an ECO on the
routed database of release 1.0, with the patch ``eco/credits/rtl.patch``
applied to a copy. Release 1.2 is a new implementation and folds that patch
into the sources; the folded ``rtl/`` and ``tb/`` were the same text as the
patched copies before the ``ID`` change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``c2b906c``
     - release 1.1's patch folded into ``rtl/`` and ``tb/``: four fabric
       credits per priority (credit counters of three bits, a reserved total
       of five), ``ID`` value ``32'h5352_0003``
     - the ``workload`` rates of r006: one priority of short packets reached
       half the four-priority rate (design review R3-9); release 1.2 builds
       release 1.1's function on new base layers
   * - ``7d0307f``
     - ``ID`` value ``32'h5352_0004``
     - a new base-layer revision gets a release number of its own (interface
       page, "Telling releases apart")

Release 1.3 leaves ``rtl/`` and ``tb/`` as released, since they rebuild
release 1.2's database, and changes the RTL by ``eco/errata/rtl.patch`` and
the bench by ``eco/errata/tb.patch``, applied to a copy by ``make
eco-sources ECO=errata``. The reasons are the design review's R7-1 to R7-5
(the RTL) and R7-1 to R7-5, R7-17 and test case LP-18 (the bench); the
``ID`` value is ``32'h5352_0005``.

Release 1.4 folds release 1.3's patches into ``rtl/`` and ``tb/`` and keeps
``ID`` at ``32'h5352_0005``, since its function is release 1.3's. Its one
RTL change serves power:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``18d0c07``
     - release 1.3's patches folded into ``rtl/`` and ``tb/`` (the result
       equals the patched copy, and ``tb/`` the locked bench)
     - release 1.4 builds release 1.3's function on new base layers
   * - ``629cefd``
     - a clock gate at each memory clock pin, in the memory wrappers,
       enabled by the port's own enable and held open by ``scan_en``
     - the breakdown's line "memories' clock pins", 32.6 of release 1.3's
       84.6 mW (section Power)
