Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working from the requirements and the plan alone. Each row is a fault they
showed with a concrete case, the fix now in the plan or the reason for none,
and the test or run that covers it. Test names are the testbench runs
(``+test=NAME``). The second table holds the cases of a later review of the
plan, with their state in the design as it stands.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - One packet, then idle. The receive gate enable, decoded from the lane
       kinds alone, falls after the end-of-packet reaches the retiming
       register, so the delimiter waits about 128 cycles for the next status
       symbol and the accept misses nine cycles.
     - serious
     - The enable is a non-idle kind or a drain counter, every gated stage
       carries a valid bit, and a gate closes only after its pipeline drains.
     - ``latency`` (packet then idle, accept within nine cycles; a lone
       packet-accepted processed once)
   * - DR-2
     - (a) frst_n flushes 64 committed one-line packets from the inbound FIFO.
       (b) An lclk reset after 8 of 17 beats makes beat 9 a header. (c) An
       lclk reset after 5 beats on m_axis runs the packet into the next.
     - serious
     - A queue read commits on the fabric's ``tlast``, m_axis starts only
       whole packets, s_axis drops through ``tlast`` after a flush, and both
       fabric-side resets reach both clocks.
     - ``lreset``, ``freset``
   * - DR-3
     - lclk stops during lrst_n and the inbound write pointer stays at 20 while
       the read pointer clears; fclk stops during frst_n with a registered
       tready still high.
     - serious
     - The flush is a handshake, and tready and tvalid are gated by the
       domain's own asynchronously asserting reset.
     - ``freset`` (other clock stopped, one-cycle pulse)
   * - DR-4
     - After an lclk reset alone the port expects and sends ackID 0 while the
       partner expects 9 and sends 5, and recovery loops forever.
     - serious
     - The output side learns the partner's expected ackID by link-request on
       every initialization, and software sets the inbound expected ackID by a
       one-shot ring command.
     - ``lreset`` (traffic resumes after resynchronization)
   * - DR-5
     - Replay macros behind the assembler's gate: the fabric goes quiet, the
       partner retries, and stale words are sent with a good CRC.
     - serious
     - Each memory's gate opens for its writer and its reader.
     - ``retry`` (retry and timeout replay with the fabric idle)
   * - DR-6
     - One idle cycle is half a clock-compensation column, so the partner's
       elastic buffers slip.
     - serious
     - A gap of nine idle cycles at most every 10,000 cycles, set by a
       register.
     - ``workload`` (gap checked at ``pcs_tx_*``)
   * - DR-7
     - A 276-byte packet's delimiter arrives one cycle after its last data
       symbol, so eight stages put the accept ten cycles out.
     - serious
     - The latency table counts from the last data symbol and builds and
       merges the control symbol in one stage.
     - ``latency`` (both slot alignments, ``FIGURE accept_latency_cycles``)
   * - DR-8
     - Eight 8-byte responses in 12 cycles need 16 cycles of write slots when
       each starts a new line.
     - serious
     - Packets are stored back to back at 64-bit granularity in the queues
       and the replay buffer.
     - ``random`` (minimum packets back to back at each priority)
   * - DR-9
     - A 20-byte packet's second beat has tkeep ``16'h000F``, but the data
       fills both FIFO macros and the end is lost.
     - serious
     - A sideband flop column (last, byte count, priority) beside each FIFO.
     - ``random`` (random lengths 8 to 272 both ways)
   * - DR-10
     - The gate enable budget of 500 ps ignores the trunk's insertion delay.
     - minor
     - Restated as about 370 ps, and far enable terms are registered one cycle
       early.
     - gating checks in the placed timing report
   * - DR-11
     - Spare slots per maximum packet counted as one.
     - minor
     - Restated as two of 72.
     - ``workload`` (``FIGURE tx_packet_cycles``)
   * - DR-12
     - Scan pins drawn on two edges, and the replay macros drawn stacked in an
       arm too low for two.
     - minor
     - Left edge for scan, one row of replay macros, and the fourth inbound
       pair noted in the corner block.
     - floorplan target script
   * - DR-13
     - Proposal to clock the PCS lane registers early to recover 88 ps.
     - not adopted
     - Port budgets count from the mean clock arrival, so insertion cancels,
       and an early clock would break the port-register skew rule.
     - port slack in the placed timing report
   * - DR-14
     - Proposal to judge IR drop at the slow corner.
     - not adopted
     - No corner is named for IR drop, and sign-off computes power and drop at
       the typical corner.
     - IR drop in sign-off

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R2-1
     - The partner retries a priority-0 packet at ackID 5 whose release waits
       on our priority-1 response at ackID 6. Replay in storage order resends 5
       forever and the link hangs. A replay buffer full of priority-0 packets
       also keeps a priority-1 packet out.
     - serious
     - ackIDs are assigned at transmission, and after a retry or a
       link-response the unacknowledged packets are numbered again and sent
       highest priority first. A packet enters the replay buffer only if room
       for one maximum packet and one descriptor remains for each higher
       priority. Still open: the fabric delivers every priority on one
       ordered ``s_axis`` stream, so a priority-0 packet that waits for
       admission at its head holds the priority-1 response behind it. Closing
       this needs flow control per priority at the fabric port, which the
       port list does not have.
     - link protocol model; ``retry`` (priority case, passes);
       ``admission`` (fails, listed in ``signoff/pending``)
   * - R2-2
     - A reset synchronizer's asynchronously asserting output drops
       ``s_axis_tready`` inside the fabric's setup window, or reaches lclk
       queue control mid-update.
     - serious
     - A reset reaches another domain's logic and ports only through two plain
       flops of that domain. Only a domain's own reset gates its own ports
       asynchronously, and frst_n resets the fabric endpoints with them.
     - ``lreset``, ``freset``; crossings check
   * - R2-3
     - With the queue gate closed, frst_n clears the fclk read pointer but the
       lclk write pointer gets no clock, and an old packet is delivered again.
     - serious
     - Reset, flush, commit and rewind terms open the gates they act behind,
       and are generated in ungated flops.
     - ``freset`` (idle port, then reset)
   * - R2-4
     - lrst_n after 5 of 17 beats on m_axis cuts the packet without ``tlast``,
       and the fabric joins it to the next.
     - serious
     - On lrst_n alone the fclk side finishes the packet in progress through
       ``tlast`` from the inbound FIFO before it flushes.
     - ``lreset``
   * - R2-5
     - After lrst_n the port answers a link-request with expected ackID 0
       before software has written 30, and the partner frees 30 and 31 unsent.
     - serious
     - After an lclk reset the input side accepts no packet and answers no
       link-request until software has set the inbound expected ackID.
     - ``lreset``
   * - R2-6
     - frst_n alone: if the fabric endpoint is reset too, the drop-through-tlast
       rule discards its next whole packet; if not, a rewound packet follows
       five old beats.
     - serious
     - frst_n resets the fabric endpoints and both streams' packet state
       together. The drop through ``tlast`` applies to an lclk reset alone.
     - ``freset``
