Integration of srio_port
========================

``srio_port`` is the x16 Serial RapidIO 2.x port of the baseband processor,
a flat hard block in ASAP7 with 16 SRAM macros. The SerDes PCS sits in the
notch of its L-shaped outline and meets the block on the notch's two inner
edges. The fabric streams leave from the top edge, and the register ring and
rclk from the right edge. You receive the block as GDS, a LEF abstract,
Liberty for the slow, typical and fast corners, netlists with and without
supply connections, SPEF and the SDC of both modes, all written by
``make views``. What the ports and registers do is specified in *Interface
of srio_port*, and the clock trees are described in *Plan of srio_port*,
section Clock trunks.

This page describes release 1.6, a corrective revision of release 1.5 on
new base layers. It sends and checks RapidIO's control-symbol CRC-5, so that
the link initializes with a RapidIO partner, keeps the last word of a packet
that the next, refused packet ends, and takes no command or configuration
at power-up that was not written. Release 1.5 added the control
``HOLD_INIT``, which holds the link-request of each link initialization so
that software can bring a reset partner back without loss, ended a packet
cut by a link drop without an error, and answered a link-request in the
cycle of ``SET_INBOUND_ACKID`` with the command's ackID. *Interface of
srio_port*, section Telling releases apart, lists each change. Its outline,
pins and their order, and the places of its memories are those of release
1.2, which are those of release 1.0, and it keeps release 1.4's power cuts: a
clock gate at each memory clock pin and most cells in RVT (see Power). Its
cells, their places, the clock trees and every mask layer are new.

Telling release 1.6 from release 1.5
------------------------------------

Release 1.6 reads ``32'h5352_0007`` in ``ID``, and release 1.5
``32'h5352_0006``. Software written for release 1.5 runs unchanged on
release 1.6. The link partner must use RapidIO's CRC-5, which releases up
to 1.5 do not, so a chip with release 1.6 does not link with a block of an
earlier release. The views of release 1.6 come from commit ``2e872fa`` or
later.

Telling release 1.5 from release 1.4
------------------------------------

Release 1.5 reads ``32'h5352_0006`` in ``ID``, and release 1.4
``32'h5352_0005``. Software reads ``ID`` once after reset and takes the
behaviour from it. Software written for release 1.4 runs unchanged on
release 1.5 as long as it writes ``CONTROL`` bit 1 as zero, since every new
control then stays at its reset value and an initialization runs as in
release 1.4. The views of release 1.5 come from commit ``82deb74`` or
later.

Telling release 1.3 and release 1.4 apart
-----------------------------------------

Both releases read ``32'h5352_0005`` in ``ID``, and no port or register
shows which one a chip carries, so software needs no change and cannot tell
them apart. Tell them apart by the delivery instead: the views of release
1.4 come from commit ``0c71678`` or later, its GDS holds RVT cells (cell
names ending in ``_R``), which release 1.3 has none of, and its Liberty
models give the lower power. On silicon only the chip's own means can tell
them apart, such as its mask revision or a revision register of the chip,
so record the release of the block in the chip's revision table when the
GDS is taken in.

Figures marked r012 were measured on the routed layout of the release run
r012 of release 1.6. Those marked r011 come from release 1.5 and r010 from
release 1.4, and were not measured again on release 1.6 unless a figure
marked r012 stands beside them. Those marked r009, r008 and r006 come from
the layouts of releases 1.3, 1.2 and 1.0; they describe what release 1.6
keeps from them (outline, pins, memory places, chains by clock) or are
marked where they differ. The one marked
r004 comes from an earlier layout of release 1.0.

Outline
-------

All coordinates on this page are in um from the lower left corner of the
block's bounding box, which is also the lower left corner of the notch. The
outline is fixed (``die_width`` and ``die_height`` in ``flow/settings.tcl``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Bounding box (W x H)
     - 246.24 x 164.16 um, 40,423 um\ :sup:`2`
   * - Notch at the lower left (0.4 W x 0.5 H)
     - 98.496 x 82.080 um
   * - Area of the L
     - 32,338 um\ :sup:`2`
   * - Corners of the L
     - (98.496, 0), (98.496, 82.080), (0, 82.080), (0, 164.16),
       (246.24, 164.16), (246.24, 0)
   * - Notch corner (where the two inner edges meet)
     - (98.496, 82.080)

The LEF abstract is a block of ``SIZE 246.24 BY 164.16``. It carries the L as
obstructions on M1 to M7 outside the pins and leaves the notch free, so the
PCS can be placed and wired there. You must keep every other cell out of the
notch, which is reserved for the PCS alone.

.. The note below and the paragraph after it follow the abstract that
   make views writes. Keep them in line with the released LEF.

.. note::

   The kit's technology LEF has no OVERLAP layer, so the abstract has none
   either, and the L reaches your tools only through the obstructions. A
   placer that takes the SIZE rectangle as the block's footprint will not put
   the PCS into the notch until you allow it there, and a placer that reads
   only the obstructions will put any cell there until you block the notch
   for everything but the PCS.

In the layout the PCS pins lie 0.036 um inside the notch's edges. The
abstract draws each of them out to the edge, so a wire from the PCS needs
only to reach the edge.

Pins
----

Every signal pin is 0.2 um long and lies on a routing track. The pins on the
outer edges are on M4 (left and right edge, 0.024 um wide) and M5 (top edge,
0.024 um wide). The PCS pins are on M3 (notch top edge) and M2 (notch right
edge), 0.018 um wide. The positions below are pin centres along each edge,
read from the DEF of r008, which places every pin at the same point as
release 1.0. ``flow/floorplan.tcl`` places them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order along the edge
     - Span (um)
   * - notch top edge (y = 82.080), left to right
     - M3
     - PCS bytes 0 to 3, slot 0 kinds, ``lclk``
     - x 1.629 to 96.741
   * - notch right edge (x = 98.496), top to bottom
     - M2
     - ``pcs_link_up``, slot 1 kinds, PCS bytes 4 to 7
     - y 80.505 to 1.575
   * - top edge (y = 164.16), left to right
     - M5
     - ``s_axis_*``, ``fclk``, ``m_axis_*``
     - x 89.580 to 200.796
   * - right edge (x = 246.24), bottom to top
     - M4
     - ``ring_in_*``, ``rclk``, then ``ring_out_*``
     - y 43.164 to 59.292 and 103.644 to 120.972
   * - left edge (x = 0), bottom to top
     - M4
     - resets, ``scan_en``, scan chains
     - y 83.772 to 120.444

PCS pins
~~~~~~~~

The PCS pins stand in lane order. Slot 0 runs along the notch's top edge
towards the corner, and slot 1 runs down the notch's right edge away from
it. Within each byte the receive and transmit bits alternate, lowest bit
first (``pcs_rx_data[0]``, ``pcs_tx_data[0]``, ``pcs_rx_data[1]`` and so on),
and the kinds follow the same pattern. ``lclk`` is the last pin before the
notch corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - ``pcs_rx_data[7:0]``, ``pcs_tx_data[7:0]`` (byte 0)
     - notch top, M3
     - x 1.629 to 22.725
   * - byte 1 (bits 15:8)
     - notch top, M3
     - x 24.021 to 45.117
   * - byte 2 (bits 23:16)
     - notch top, M3
     - x 46.377 to 67.473
   * - byte 3 (bits 31:24)
     - notch top, M3
     - x 68.769 to 89.865
   * - ``pcs_rx_kind[1:0]``, ``pcs_tx_kind[1:0]``
     - notch top, M3
     - x 91.125 to 95.445
   * - ``lclk``
     - notch top, M3
     - x 96.741
   * - ``pcs_link_up``
     - notch right, M2
     - y 80.505
   * - ``pcs_rx_kind[3:2]``, ``pcs_tx_kind[3:2]``
     - notch right, M2
     - y 79.299 to 75.825
   * - byte 4 (bits 39:32)
     - notch right, M2
     - y 74.673 to 57.285
   * - byte 5 (bits 47:40)
     - notch right, M2
     - y 56.079 to 38.727
   * - byte 6 (bits 55:48)
     - notch right, M2
     - y 37.575 to 20.169
   * - byte 7 (bits 63:56)
     - notch right, M2
     - y 19.017 to 1.575

Fabric pins
~~~~~~~~~~~

``s_axis`` lies between the replay macros and the centre of the top edge,
``fclk`` at the centre, and ``m_axis`` from the centre to the upper right
inbound-queue pair. Buses run from bit 0 upwards, left to right.

.. list-table::
   :header-rows: 1

   * - Pins
     - Span (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - x 89.580, 89.772, 89.964
   * - ``s_axis_tuser[1:0]``, ``s_axis_credit[3:0]``
     - x 90.156 to 91.116
   * - ``s_axis_tkeep[15:0]``
     - x 91.308 to 94.716
   * - ``s_axis_tdata[127:0]``
     - x 94.908 to 121.980
   * - ``fclk``
     - x 123.132
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - x 124.332, 125.292, 125.772
   * - ``m_axis_tuser[1:0]``
     - x 126.252 to 126.732
   * - ``m_axis_tkeep[15:0]``
     - x 127.164 to 134.652
   * - ``m_axis_tdata[127:0]``
     - x 135.132 to 200.796

Ring, reset and scan pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring pins fill the two gaps between the inbound-queue macros on the
right edge, ``ring_in_*`` and ``rclk`` in the lower gap and ``ring_out_*`` in
the upper one. Each group runs valid, write, ack, address from bit 0, data
from bit 0, upwards. The resets and scan pins lie on the left edge of the
upper arm, with each chain's input beside its output.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span (um)
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - right, M4
     - y 43.164, 43.452, 43.788
   * - ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
     - right, M4
     - y 44.124 to 48.876, 49.164 to 59.004
   * - ``rclk``
     - right, M4
     - y 59.292
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - right, M4
     - y 103.644, 103.980, 104.364
   * - ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
     - right, M4
     - y 104.700 to 109.884, 110.220 to 120.972
   * - ``lrst_n``, ``frst_n``, ``rrst_n``, ``scan_en``
     - left, M4
     - y 83.772, 85.116, 86.460, 87.852
   * - ``scan_in[i]``, ``scan_out[i]`` for i = 0 to 11
     - left, M4
     - y 89.196 to 120.444, in chain order

Clocks
------

The three clocks are asynchronous to each other. The block's constraints
assume the frequencies and uncertainties below. In scan shift all three run
at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Setup and hold uncertainty
     - Pin
   * - ``lclk``
     - 1.25 GHz, from the SerDes transmit PLL
     - 25 ps, 10 ps
     - notch top edge, M3, x 96.741, 1.8 um from the notch corner
   * - ``fclk``
     - 1.0 GHz
     - 30 ps, 10 ps
     - top edge, M5, x 123.132, at the centre
   * - ``rclk``
     - 200 MHz
     - 150 ps, 10 ps
     - right edge, M4, y 59.292

``lclk`` enters at the notch corner, next to the PCS, and the block's
regional gates stand in a column beside that pin, where the trunks start.
The insertion delay from each clock pin to the block's registers is given
per branch in the trunk plan's table (*Plan of srio_port*, section Clock
trunks), measured on release 1.6 (r012). The mean arrivals of release 1.4
(r010, sign-off's figures), which the port budgets below count from, are
below. In release 1.6 the trunk plan's table gives means over every flop of
251.4 ps (lclk), 140.4 ps (fclk) and 131.5 ps (rclk) at SS, and 144.0, 81.0
and 76.3 ps at FF (r012, ``make clock-table``), each within 10 ps of release
1.4's figures in the table below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
     - Release 1.0 (r006), SS and FF (ps)
   * - ``lclk``
     - 254.8
     - 149.4
     - 259.8, 148.4
   * - ``fclk``
     - 137.2
     - 78.9
     - 137.2, 79.5
   * - ``rclk``
     - 122.1
     - 71.2
     - 128.0, 75.2

Each mean is taken over every flop of the clock, gated or not. If you
balanced your clock tree to release 1.2 or 1.3, note that ``lclk`` now
arrives 9 ps later at SS (8 ps at FF) and ``rclk`` 16 ps earlier (9 ps at
FF) than in release 1.2 (r008: 245.7 and 137.6 ps at SS).

Resets
------

``lrst_n``, ``frst_n`` and ``rrst_n`` reset the lclk, fclk and rclk domains
and are active low. Each is asserted asynchronously and released
synchronously inside the block, through a reset synchronizer of its own
domain. Hold each input low for at least one cycle of its clock. The logic of
a domain leaves reset on the fourth rising edge of its clock after the input
rises, so the ring and the PCS side take the transfer presented at the fifth
rising edge. The fabric ports come out of reset when the crossing FIFOs'
flush has ended, which ``s_axis_tready`` and ``m_axis_tvalid`` show. No port
accepts a transfer while the logic behind it is in reset.

At power-up you assert all three together. After their release the
configuration is copied into lclk, and software must set the inbound
expected ackID (``SET_INBOUND_ACKID``) before the link accepts a packet.
Until the first status copy lands, a ring read of ``STATUS`` returns
``32'h0000_0030`` and the counters read zero.

Each reset can also be applied alone, while the other clocks run or are
stopped:

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``lrst_n``
     - The link goes down and ``pcs_tx_kind`` shows idle. The window, the
       replay buffer and the inbound queues are emptied, and packets
       accepted from the link but not yet in the inbound FIFO are lost.
       ``s_axis_tready`` and ``s_axis_credit`` fall within three fclk cycles
       and stay low until the outbound FIFO has been flushed after the
       release. A packet under way on
       ``m_axis`` is completed through its ``tlast``. After the release the
       configuration is copied again, software must set the inbound expected
       ackID again, and the link initializes.
   * - ``frst_n``
     - ``s_axis_tready``, ``s_axis_credit`` and ``m_axis_tvalid`` fall at
       once. Packets in the outbound FIFO that the transmit side has not
       taken are dropped. Every inbound packet whose ``tlast`` was not taken
       is offered again, whole, after the reset. The link and the replay
       buffer are not affected. Reset the fabric endpoints attached to both
       streams together with ``frst_n``.
   * - ``rrst_n``
     - The configuration registers return to their reset values, which are
       then copied into lclk, and a ring access in flight is abandoned.
       ``ring_out_valid`` is low during the reset.

A command written on the ring while the lclk domain is in reset is lost. The
full rules, with the first transfer after each reset, are in *Interface of
srio_port*, section Resets.

Port timing
-----------

The block's constraints give each interface a budget outside the block, for
setup and hold. The budget counts from the clock's edge as it arrives at the
block's registers, which is the mean arrival in the table above, and not from
the clock pin. In the hand-off SDC each delay names a reference register whose
arrival is nearest that mean at every corner. Balance your clock tree so that
the PCS, fabric and ring registers facing the block see their edge at the
same time as the block's registers, and budget your side of each path within
the figures below.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - PCS
     - ``pcs_*``
     - ``lclk``
     - 0, 320 ps
     - 0, 320 ps
   * - fabric streams
     - ``s_axis_*``, ``m_axis_*``
     - ``fclk``
     - 0, 500 ps
     - 0, 500 ps
   * - register ring
     - ``ring_*``
     - ``rclk``
     - 0, 2.25 ns
     - 0, 2.25 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 0, a fifth of the period
     - 0, a fifth of the period

The functional budgets bind in scan shift too. Every input is timed as
driven by a ``BUFx4_ASAP7_75t_L`` and every output as loaded with 4 fF, so
keep the wire from each pin to your first cell short. The resets are bounded
inside the block to one lclk period from the pin. The crossings between the
three clocks are inside the block, each through its own synchronizers.

Fabric streams
--------------

Each priority has its own flow control on ``s_axis_credit``. A credit stands
for one slot of the replay buffer, which holds a maximum packet, and its
descriptor, both reserved by the block, and the block holds up to four
credits per priority (release 1.0: two). Your fabric endpoint must follow
three rules:

- Offer the first beat of a packet of priority p only if
  ``s_axis_credit[p]`` was high in the cycle before.
- Keep a started packet offered through ``tlast``, with every beat but the
  last full.
- Set ``s_axis_tuser`` to the priority in the packet's header.

A packet started without a credit, with a short beat before the last, or
with an illegal length is taken, dropped and counted in ``TX_DROPS``.
``m_axis`` offers a packet only when all of it has arrived and then sends its
beats without a gap. The full rules, with the flushes after a reset and
the packet rates that four credits give, are in *Interface of srio_port*,
section Fabric streams.

Link partner
------------

Release 1.6 asks three things of the port at the other end of the link
(*Interface of srio_port*, section Link operation):

- It uses RapidIO's control-symbol CRC-5, run over the 19 field bits and one
  zero bit (*Interface of srio_port*, section Symbols at the PCS).

- When its lanes are lost, it clears the control symbols that it had
  queued, as this block does. A packet-accepted sent after the link-response
  of the next initialization is taken against the new window and can release
  packets that were never accepted.
- When it is reset while this block is not, software sets ``HOLD_INIT``
  before the reset, sets the partner's inbound ackID from this block's
  ``STATUS`` and this block's inbound ackID by ``SET_INBOUND_ACKID`` while
  ``STATUS`` shows output state 3, and then releases the link
  (*Interface of srio_port*, section Resetting the partner). The partner's
  port must not send its own link-request or a packet before this block's
  inbound ackID is set. With ``HOLD_INIT`` at 0, as in release 1.4,
  packets are released without being delivered, and no register shows it.

A partner that was not reset needs no action: after a link drop each packet
reaches its fabric once.

Register ring
-------------

The block is one node of the ring on ``rclk``. It registers every access that
it passes on, so ``ring_out_*`` is ``ring_in_*`` one rclk cycle later. It
claims a valid access that no node has acknowledged yet and whose
``ring_in_addr[15:8]`` is ``8'h52``. Give no other node that address byte. The
registers and the rules for claimed accesses are in *Interface of srio_port*,
section Register ring.

A read of ``ID`` (address ``8'h00``) returns ``32'h5352_0005`` in release
1.3, ``32'h5352_0004`` in release 1.2, ``32'h5352_0003`` in release 1.1 and
``32'h5352_0002`` in release 1.0.
Software tells the releases apart by this value alone (*Interface of
srio_port*, section Telling releases apart).

Release 1.6 reads ``32'h5352_0007``. Release 1.5 reads ``32'h5352_0006`` and makes ``CONTROL`` bit 1 the control
``HOLD_INIT``, which holds the link-request of every link initialization.
Software written for release 1.4 that writes that bit as one, for example by
writing all ones to ``CONTROL``, holds the link on release 1.5 so that no
packet is sent, and it must be changed to write the bit as zero.

Scan
----

The block has twelve scan chains, each on one clock, stitched by location
after placement. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. The
lengths below are traced from the final netlist of r012 by the scan shift
simulation. A chain marked inverted returns the complement of the bits that
you shift in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
     - Output
   * - 1, 5
     - ``lclk``
     - 1,238
     - not inverted
   * - 0, 2, 3, 4, 6, 7
     - ``lclk``
     - 1,237
     - inverted
   * - 8
     - ``fclk``
     - 658
     - not inverted
   * - 9
     - ``fclk``
     - 657
     - inverted
   * - 10, 11
     - ``rclk``
     - 165
     - inverted

The chains hold 11,543 flops (r012). The flops of the three reset
synchronizers and the 203 spare flops stay out of them. Shift with all three clocks at
100 MHz. A full load of the longest chain takes 1,236 cycles. The chains of
release 1.0 held 11,521 flops, so its test patterns do not fit release 1.2.
Release 1.3 uses no spare flop, so its chains are those of release 1.2, but
the 18 spare gates that it connects change the logic between the flops, so
the expected responses of release 1.2's test patterns do not fit release 1.3
and are written again from its final netlist. Release 1.4 is a new layout:
its chains have release 1.2's lengths and clocks, but its flops and their
order are new, so test patterns are written again from its final netlist.
Release 1.5 adds four flops (``HOLD_INIT`` in the ring node and in both
halves of the configuration copy, and the cut packet's drop register), and its chains and
their order are new again. Release 1.6 adds the synchronizers and flags of
its corrections, and its chains and their order are new too.
``scan_in`` and ``scan_out`` each have a fifth of the period (2 ns) outside
the block, from the mean arrival of the chain's clock.

``scan_en`` high holds every regional clock gate open and every memory
disabled, and must be low in functional use. The functional constraints hold
it at 0. The shift constraints hold SE at 1 on the scan flops instead of on
the port, since with the kit's clock gate at SE 1 the timer passes no rising
edge through the gate, and they time ``scan_en`` into the gates' test enables
and the memories' enables with a fifth of the period against each clock. It
reaches its last scan flop 1.1 ns after the pin
at SS (r008), so change it only while the clocks are stopped, or early enough
before the next rising edge of any clock that it has settled. The project's
scan shift simulation shifts a pattern through every chain of the final
netlist with the resets released, and passed on the final netlists of
r008, r009, r010, r011 and r012.

Power grid
----------

The grid follows the rows on M1 and M2 and has straps on M5 to M9. The supply
pins are the M9 straps, 12 of VDD and 12 of VSS. Those right of the notch run
the full height of the block, and those above it the upper half. Connect your
grid to every one of them. The LEF abstract also gives the M8 straps as pin
shapes of the same nets, clipped to the L, and has no obstruction on M8 or
M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS spacing (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     - 0.27 (row)
   * - M5
     - vertical straps
     - 0.12
     - 0.072
     - 5.4
   * - M5 over each register file
     - five pairs of its own
     - 0.12
     - 0.072
     - 1.62
   * - M6
     - horizontal straps
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 0.128
     - 10.8
   * - M8
     - horizontal straps
     - 1.6
     - 1.0
     - 21.6
   * - M9 (supply pins)
     - vertical straps
     - 1.6
     - 1.0
     - 21.6

The VSS pins are centred at x = 4.0 + 21.6 k um and the VDD pins 2.6 um to
their right, for k = 0 to 11. Pins 0 to 4 span y 83.08 to 164.16, and pins 5
to 11 span the whole height. If your own M9 straps continue the block's, they
must keep that pitch and those offsets.

IR drop and power
~~~~~~~~~~~~~~~~~

The block's share of the static IR-drop budget is 3% per rail, counted from
its M9 pins inward. Drops of the levels add, so the chip's grid must deliver
the supply to those pins within the rest of the chip's budget, its total less
the block's 3%. The block's figures are estimates, because they rest on
typical-only models of the memories and on the assumed memory power of 2.0 mW
per ``fakeram_256x64`` and 1.0 mW per ``fakeregfile_64x64``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0 (r006)
     - Release 1.4 (r010)
     - Release 1.5 (r011)
     - Release 1.6 (r012)
   * - static IR drop, VDD
     - 3%
     - 2.22% (estimate)
     - 1.05% (estimate)
     - 1.05% (estimate)
     - 1.05% (estimate)
   * - static IR drop, VSS
     - 3%
     - 2.26% (estimate)
     - 1.07% (estimate)
     - 1.07% (estimate)
     - 1.07% (estimate)
   * - power, testbench ``workload`` run at TT
     -
     - 85.7 mW (estimate)
     - 60.5 mW (estimate)
     - 60.5 mW (estimate)
     - 60.3 mW (estimate)
   * - power of an idle link at TT (``make power-idle``)
     -
     -
     - 36.3 mW (estimate)
     - 36.3 mW (estimate)
     - 36.2 mW (estimate)
   * - standard-cell leakage at SS, 100 C
     -
     -
     - 0.41 mW
     - 0.44 mW
     - 0.41 mW

Of each power figure, 28 mW is the memories' assumed power. Release 1.4
stops each memory's clock in cycles without an access, so its power follows
the traffic more closely than release 1.3's (84.6 mW on the same run); the
power table page breaks each figure down by unit and clock branch.

The ``workload`` run also streams short packets for the throughput figures,
so its mean activity lies below that of maximum packets alone (r004, whose
workload had maximum packets only, gave 119.2 mW).

The memories' timing also rests on a typical view alone, so the constraints
derate their cell delays by 10% each way.

Memories and keep-outs
----------------------

The 16 memories stand upright in facing pairs, the left one of each pair
mirrored (MY), with both pin edges towards the channel between them. Each
pair lies flush with an edge of the block.

.. list-table::
   :header-rows: 1

   * - Memories
     - Macro
     - Lower left corners (x, y in um)
   * - replay buffer, four
     - ``fakeram_256x64``
     - (0, 122.16), (27.52, 122.16), (44.24, 122.16), (71.76, 122.16)
   * - inbound queues, bottom edge, four
     - ``fakeram_256x64``
     - (157.76, 0), (185.28, 0), (202.00, 0), (229.52, 0)
   * - inbound queues, right edge, four
     - ``fakeram_256x64``
     - (202.00, 60.48), (229.52, 60.48), (202.00, 122.16), (229.52, 122.16)
   * - outbound FIFO, two
     - ``fakeregfile_64x64``
     - (97.76, 136.128), (112.60, 136.128)
   * - inbound FIFO, two
     - ``fakeregfile_64x64``
     - (125.28, 136.128), (140.12, 136.128)

Inside the block each memory has a halo of 2.0 um without rows. The channel
between the two memories of a pair is 10.8 um for the RAMs and 6.48 um for
the register files, and carries wires only. The two FIFO pairs stand 2.16 um
either side of the centre of the top edge, and ``fclk`` enters between them.
Row pieces under 14 um long are removed. The memories reach the outline on
the top, right, bottom and left edges, and the block keeps no margin of its
own there, so keep your cells at your hard-macro halo from the outline.

The memories are the kit's placeholder macros, which have no layout. The GDS
holds a placeholder cell for each of them, and the chip's GDS is complete
only once real memories take their place.

Spare cells and decaps
----------------------

Release 1.6 carries 4,060 spare cells in 203 groups (r012; release 1.5:
4,900 in 245, release 1.4: 4,140 in 207, release 1.2: 3,800 in 190), placed anew by the plan's rules,
so that a fix found after tape-out can change metal only. Each group holds 15 gates and one scan
flop (``SDFHx1``) of the kit's LVT cells, and four ``TIELOx1`` tie cells.
Every input of a spare, the flop's clock, scan input and scan enable
included, is tied low by a tie cell of its own group, and every output is
left unconnected. The groups are spread over the whole block and stand
closest together over the control units. They take 352 um\ :sup:`2`, 3.9% of
the standard-cell area in release 1.2 (r008), and have no switching power.
They keep the kit's LVT since release 1.4, where the swap by slack moved
most other cells to RVT, so that a fix is as fast as in release 1.2. From
release 1.5 the swap also leaves every control register at least its slack
before the swap, or 40 ps, so that a spare gate still fits in front of it
(38 control registers have less than 35 ps, all of them before the swap
too, r012).

Release 1.6 places 4,553 decoupling cells (r012; release 1.5: 5,014,
release 1.4: 4,510) (``DECAPx1`` to ``DECAPx10``, LVT) in free sites of the
rows, beside the clock drivers, along the memories and over the logic with
the highest static drop. They take 706.5 um\ :sup:`2` (r012) and have
supply pins only.

.. list-table::
   :header-rows: 1

   * - Cells
     - Instance names
     - Count (r012)
   * - spare gates and flops
     - ``spare_g<group>_<cell>_<index>`` (``spare_g042_ao21x1_3``)
     - 3,248
   * - spare tie cells
     - ``spare_g<group>_tielo_<index>``
     - 812
   * - spare tie nets
     - ``spare_g<group>_tielo_net_<index>``
     - 812
   * - decaps beside the clock drivers
     - ``decap_clock_<index>``
     - 2,394
   * - decaps along the memories
     - ``decap_macro_<index>``
     - 190
   * - decaps over the highest drop
     - ``decap_logic_<index>``
     - 1,969

Keep every cell and net whose name starts with ``spare_`` as it is. A step of
your flow that removes cells without a load or merges tie cells must leave
them alone, because a fix can only use cells that are already in the base
layers. Your checks may report spare outputs without a load, tie nets that
reach spare inputs only, and 203 flops whose clock is tied low and which are
in no scan chain. These are expected, and you can waive them by the prefix
``spare_``.

A fix after tape-out takes its logic from the groups nearest to the logic
that it changes. It cuts the inputs that it needs off their tie cell and
routes the design's nets to them, so it changes only metal and via layers
inside the block. Every such revision raises the value of ``ID``. A spare
flop that a fix uses is joined to the nearest scan chain in metal, which
lengthens that chain, or else stays out of scan, so take the chain lengths
of a revision from its own notes.

Release 1.3 is such a revision. It connects 18 spare gates (two
``INVx1``, three ``OR2x2``, four ``AND2x2``, one ``NAND2x1``, three
``AO21x1``, three ``NOR2x1`` and two ``AO32x1``) and no spare flop; the spare
report of r009 names each by its group. Their unused inputs and every other
spare stay on their tie cells, and no cell was added, removed, moved or
resized, fill and decaps included. The names of the used spares are
unchanged, so a check that waives the prefix ``spare_`` must not waive a
load or a driver on their nets: in release 1.3 those nets carry logic.
Release 1.4 builds release 1.3's fix from ordinary cells, and every one of
its spares is unused.

The GDS holds the decaps, and so does the netlist with supply
(``srio_port.pwr.v``). The netlist without supply (``srio_port.v``) leaves
them out, and both netlists leave out the fill and tap cells. Use the
netlist with supply for LVS and for any tool that must see the decaps. The
kit's Liberty files hold no decap cells, so the decaps' capacitance (about
7.8 pF at TT, from the kit's cell netlists) and leakage are in neither the
block's Liberty models nor its power figure, and they draw no current in the
static drop analysis.

Open items
----------

The release run r012 (``runs/r012_release_1_6.rst``) is the record of
release 1.6, r011 that of release 1.5, r010 that of release 1.4, r009 that of release 1.3 and r008 that of release 1.2. Those of
releases 1.0 and 1.1 are r006 (``runs/r006_release_1_0.rst``) and r007
(``runs/r007_release_1_1.rst``).

- A packet-accepted that the partner kept across a link drop and sends
  after the next initialization's link-response can release packets that
  it never accepted (Link partner).

- Sign-off's DRC checks 85 of the die's 425 windows in its default draw.
  r012 records the further draws that ran on release 1.6.
- IR drop and power are estimates, as above.
- Four credits per priority give one priority of 8-byte packets the
  four-priority rate with no margin. With the acknowledgements held, one
  priority can have 18 packets outstanding (release 1.0: 24), and a link
  round trip longer than the testbench's lowers the rate of short packets of
  one priority (*Plan of srio_port*, section Fabric credits). Maximum packets
  run at the full rate.
- Each packet holds a whole slot of the replay buffer, so at most 30 packets
  of any length are stored.
- The memories are placeholders without layout, as above.
- The Liberty models leave out the path exceptions of the internal
  crossings, so they can be tighter than the block.
- No check of the project measures what the decaps do to dynamic supply
  droop.
