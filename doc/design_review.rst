Design review
=============

The plan was reviewed before design work in review passes kept apart from
the design work, working from the requirements and the plan alone. Each row is
a fault that a pass showed with a concrete case, the fix now in the plan or the reason for none,
and the test or run that covers it. Test names are the testbench runs
(``+test=NAME``). The second table holds the cases of a later review of the
plan, with their state in the design as it stands. The third holds the review
of the architecture change that added ``s_axis_credit``, and the fourth the
review of the replay buffer's slots, each made from the requirements, the
plan and the changed pages alone. The fifth holds the release review of 1.0
and the review of release 1.1's four credits per priority.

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
     - Case a: frst_n flushes 64 committed one-line packets from the inbound
       FIFO. Case b: an lclk reset after 8 of 17 beats makes beat 9 a header.
       Case c: an lclk reset after 5 beats on m_axis runs the packet into the
       next.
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
       highest priority first. Room in the replay buffer is reserved for
       each priority by credits at the fabric port, which changed the
       architecture (third review below), so a priority-0 packet no longer
       waits at the head of ``s_axis``.
     - link protocol model; ``retry`` (priority case); ``admission``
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

Third review: fabric credits
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R3-1
     - The lclk side cannot tell which packet holds a credit. A first beat
       held over an lrst_n flush is taken afterwards without a credit, takes a
       credit granted for a later packet, and from then on the fabric sees one
       credit more than is reserved; in the LP-3 state that packet waits at
       the FIFO head and the link hangs.
     - serious
     - The first beat carries a credited bit in the FIFO sideband. The
       assembler drops a packet without it (counted in ``TX_DROPS``) and
       returns credits only for marked packets, so nothing ever waits at the
       FIFO head.
     - ``lreset`` (first beats held over the flush); ``errors`` and
       ``retry`` (packets started without a credit)
   * - R3-2
     - The replay buffer frees room and descriptors in storage order. While
       a retried priority-0 packet is the oldest, acknowledged responses
       behind it free nothing, so a partner that needs three responses before
       it accepts priority 0 again hangs the link.
     - moderate
     - Fixed after the RTL freeze (commit ``f8cfe7a``): the buffer is cut
       into 30 slots of a maximum packet, and each packet's slot and
       descriptor are freed when that packet is released. Reviewed again in
       the fourth table.
     - ``admission`` (LP-15: 40 responses pass a retried request; fails on
       the frozen RTL ``1b058b7``), ``make model`` (``link_storage_order``
       fails, ``link_waits_for_responses`` passes)
   * - R3-3
     - A fabric with registered outputs decides its next start from the
       credit of the cycle before and spends one credit twice on back-to-back
       single-beat packets.
     - moderate
     - The fabric acts on the credit of the cycle before. With one credit
       left the bit is shown only every other cycle, and a first beat that
       waits for ``s_axis_tready`` counts as having taken its credit (the
       ``random`` run found a held first beat that let the bit rise again),
       so a credit shown is never taken twice.
     - every run (the source starts on the credit of the cycle before, and
       the bench fails a start without one)
   * - R3-4
     - The section on sending packets still gave the old admission rule,
       which contradicts the credit rule.
     - moderate
     - The section now refers to the credits, and packets without a credit
       are dropped rather than admitted by another rule.
     - document
   * - R3-5
     - Clearing the Gray count of grants during a flush changes several bits
       at once, and the fclk side could leave the flush with a false count.
     - moderate
     - The fclk synchronizers are held at zero until the fclk side leaves the
       flush, which it does only after the lclk side has acknowledged it, and
       the lclk count is cleared before that (the plan gives the order).
     - ``lreset``, ``freset``
   * - R3-6
     - ``tuser`` and the header's priority can disagree, so a request is
       ordered and reserved as a response.
     - moderate
     - The fabric must set ``tuser`` to the header's priority. The block
       orders by ``tuser`` and sends the header unchanged.
     - document (fabric rule)
   * - R3-7
     - The reservation of 34 words assumes that the replay buffer holds the
       fabric bytes without CRC or pad.
     - moderate
     - Stated in the interface: fabric bytes, eight to a word; CRC and pad
       are added as the packet is sent.
     - ``retry`` (exact counts with the acknowledgements held)
   * - R3-8
     - "About eight fclk cycles" to a new credit cannot be met for maximum
       packets and cannot be checked.
     - minor
     - The time is now given from the last beat that the block takes from
       the FIFO. The figure is approximate and no test holds the block to it.
     - ``workload`` (maximum packets at full rate)
   * - R3-9
     - Two credits per priority limit a stream of short packets of one
       priority.
     - minor
     - Stated as a limit. The specification's rate is for maximum packets.
     - ``workload``
   * - R3-10
     - After a flush, a credit is not granted to every priority when the
       replay buffer is full, and a transfer in the first cycle after the
       flush cannot start a new packet.
     - minor
     - Credits follow the normal rule after a flush, and ``s_axis_tready``
       rises in the cycle after the first credit is shown.
     - ``lreset``, ``freset``
   * - R3-11
     - A packet with beats that are not full takes more words than its
       length, and more than its credit.
     - minor
     - A packet with a beat other than the last that is not full is dropped
       and counted.
     - ``errors``
   * - R3-12
     - The counts with the acknowledgements held assume ``WINDOW_DEPTH`` = 31.
     - minor
     - With slots the count is 30 - 6 = 24 packets of any length.
     - ``retry``, ``admission`` (exactly 24 credits at 8, 256 and 272 bytes)

Fourth review: replay buffer slots
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R4-1
     - Compaction moves descriptors down, but an ackID map would still name
       their old places. A later packet-accepted releases a packet that was
       never sent, and the sent one leaks its slot.
     - serious
     - The design has no ackID map: each sent descriptor holds its ackID and
       stamp, which move with it, and events find packets by ackID. The link
       protocol page now says so.
     - ``retry`` (packet-accepted and packet-retry for moved descriptors,
       15 packets on the line exactly), ``make model`` (ownership)
   * - R4-2
     - The next-slot register has no stated reading. Loaded only at a pause
       it can go stale once the buffer is full, and loaded from the current
       map it picks the slot that is leaving, so a new packet overwrites a
       stored one. An uncredited or too long packet could write into a used
       slot.
     - serious
     - The plan states the register exactly: always the lowest slot of the
       next cycle's free map, no beat in the pause, only credited packets
       written, no write past the slot's 34th word.
     - ``admission`` (all 30 slots full, one released, a credited and an
       uncredited packet, then all 30 stored packets replayed and compared)
   * - R4-3
     - A dropped packet, or a flush after a last beat, takes a slot out of
       the free map for good, and 24 drops stop priority 0.
     - serious
     - A dropped packet's slot never leaves the free map, and a packet past
       its last beat survives a flush and receives its descriptor (stated in
       the plan).
     - ``errors`` (36 drops of every kind, then 160 packets at full rate on
       every priority, exactly 24 credits again)
   * - R4-4
     - The window needs more events per packet than the three stated, so
       minimum packets start less often than every third cycle.
     - moderate
     - The link protocol page counts assembly, send and compaction and a
       share of the acknowledgements, and the interface page gives the
       measured rates.
     - ``workload`` (rates of 8 and 64-byte packets), ``make model``
       (throughput probe)
   * - R4-5
     - The plan's credit rule lacks "after the grant" and would grant a
       fourth credit against three free slots.
     - minor
     - Worded as on the other pages.
     - ``admission`` (exact credit counts)
   * - R4-6
     - "A send into an empty window" is ambiguous while released descriptors
       wait for compaction, and one reading times out early.
     - minor
     - The timeout register is loaded by a send while no packet is
       outstanding; descriptors waiting for compaction do not count.
     - ``timeout`` (LP-12)
   * - R4-7
     - Whether a send can follow a compaction is not stated. If compaction
       drops the selection, a release of 20 packets delays the first send by
       20 cycles.
     - minor
     - Fixed in the RTL (commit ``32b9e63``): the selection moves down with
       its entry in a compaction and stays valid. LP-16.
     - ``timeout`` (first packet 19 cycles after a link-response that
       releases 1, 20 or 24 packets; in release 1.1, 1, 20 (18 of priority
       0 and 2 of priority 1) or 18), ``make model``
       (``window_selection_over_compaction``)

Fifth review: release 1.0 and four fabric credits
-------------------------------------------------

The release review of 1.0 gave R5-1 to R5-3. The change to four credits per
priority was then reviewed in a separate pass that read only the
requirements, the plan and the changed pages, which gave R5-4 to R5-16.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R5-1
     - Sign-off's DRC drew 85 of the die's 425 windows of 10 um, so a marker
       in the other 340 would not be seen.
     - moderate
     - The drc check ran alone on the ECO layout with seeds 11, 12 and 13,
       side by side: no marker in any draw. The reports name no window, so
       the distinct windows covered are not known.
     - r007 (drc with seeds 11 to 13), r008 (seeds 21 and 22 on release
       1.2, no marker)
   * - R5-2
     - The plan's table of trunk routes was read on r004 and never again.
     - minor
     - Read again on the release 1.1 layout by a script; the taps of three
       branches had moved by 10 to 20 um since r004.
     - r007 (``make trunk-table``)
   * - R5-3
     - ``make test-views`` and ``make test-scan-sim`` were not run on the
       release build.
     - minor
     - Run on the release 1.1 layout: every read-back fails on its bad
       input, and the scan trace and simulation fail on both broken netlists.
     - r007 (``make eco-test-views``, ``make test-scan-sim``)
   * - R5-4
     - The plan's gate table still opened the assembler's gate only while a
       credit was short of two. Built so, the gate closes after the 14th
       grant of an idle fabric and priority 0 keeps two credits.
     - serious
     - The text was stale: the enable holds the gate open while the reserved
       total is below four credits for each priority. The plan now says so.
     - ``admission``, ``lreset``, ``freset`` (exactly four starts on each
       priority from an idle fabric after power-up and after each reset)
   * - R5-5
     - The plan's unit interface still kept at most two credits a priority,
       so an assertion written from it fires at three.
     - moderate
     - Four, with three bits telling apart differences up to seven.
     - ``admission`` (four credits per priority)
   * - R5-6
     - Four credits meet C >= R4 x T with no margin, and T was inferred from
       a rate, not measured; a phase with T = 17 gives 235 per 1,000.
     - moderate
     - The bench measures the round trip at each phase (14.1 to 14.9 lclk
       cycles inside the block, a loop of 16.2) and the one-priority rates;
       the goal of 237 allows 5%. The plan gives the figures.
     - ``workload`` (FIGURE lines, round trip at most 16 lclk cycles)
   * - R5-7
     - The round trip was defined inside the block but derived from the
       loop, and its breakdown did not add up to 16.
     - moderate
     - T is the loop period; the figure inside the block and the loop are
       both given, by phase.
     - ``workload``
   * - R5-8
     - With 18 slots, short packets of one priority cover a packet life of
       only 72 lclk cycles; a longer link round trip lowers the rate, below
       release 1.0's beyond 144 cycles, and nothing budgets it.
     - moderate
     - The plan gives the rate as the least of C / T, R4 and 18 / L and the
       budget left for the PCS, SerDes and partner (about 20 lclk cycles).
     - ``workload`` (partner 150 cycles late: 92.8 per 1,000 against a
       bound of 100.1, no packet lost)
   * - R5-9
     - "High only in every other cycle" lets a free-running toggle show two
       credits three times.
     - moderate
     - The exact rule is given: the flag of cycle k is high when the
       credits left less the flag of cycle k - 1 are one or more.
     - ``admission`` (flag high with 14 to 16 packets in, alternating with
       17, low with 18)
   * - R5-10
     - The change was not in the freeze record, and the ECO was not
       described.
     - moderate
     - The plan's freeze section lists the patch and its reason; the flow
       page describes the ECO.
     - r007
   * - R5-11
     - ``lrst_n`` alone clears the lclk side's Gray counts before the fclk
       side is held, so the fclk synchronizer can sample a count in
       transition and show a credit after the reset began, in both releases.
     - moderate
     - Tested at five phases with every credit used: no bit of
       ``s_axis_credit`` rose before the flush ended, in release 1.1 and in
       a scratch run on release 1.0, so no fix.
     - ``lreset`` (no credit rises after ``lrst_n`` falls, at five phases)
   * - R5-12
     - The grant order after a flush needs 16 free slots; after ``frst_n``
       alone the replay buffer is kept and fewer may be free.
     - moderate
     - The condition and the order with fewer free slots are stated.
     - ``freset`` (20 slots held across ``frst_n``)
   * - R5-13
     - A first beat waiting for ``s_axis_tready`` when a flush begins was
       neither a cut packet nor one offered during the flush.
     - moderate
     - It is taken with the first new packets, dropped, counted in
       ``TX_DROPS`` and uses no new credit; for the fabric the flush begins
       in the cycle in which ``s_axis_tready`` falls.
     - ``lreset``, ``freset``
   * - R5-14
     - LP-2, LP-3 and LP-13 gave no release 1.1 counts, and LP-13 cannot
       reach 30 outstanding from one priority.
     - minor
     - Counts added; LP-13 uses four priorities.
     - ``retry``, ``timeout``
   * - R5-15
     - The 16 grants were said to take 48 cycles (the last is 45 after the
       first); three credits were said to save a register (they add none);
       the ``ID`` field's encoding was not stated.
     - minor
     - Reworded; the ``ID`` low half is a release number that rises with
       each release.
     - ``ring`` (``ID`` reads ``32'h5352_0003``)
   * - R5-16
     - The resets section says both that a reset is asserted asynchronously
       and that a domain enters reset at the second edge.
     - minor
     - No change in release 1.1: the section lists, for each reset, which
       outputs fall at once and when the logic follows.
     - ``lreset``, ``freset``, ``rreset``

Sixth review: release 1.1 and spare cells
-----------------------------------------

The release review of 1.1 gave R6-1 to R6-3. The plan's new sections on
spare cells and decoupling were then reviewed in a separate pass that read
only the requirements and the plan and worked each class of fix on the placed
and routed layout of release 1.2 before its last changes. That
gave R6-4 to R6-13.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R6-1
     - Release 1.1's ``--release`` run was still running when r007 landed,
       so its release bars were never seen.
     - moderate
     - Run again in a clean clone of the 1.1 release commit ``fe2105b``
       with an empty build folder: ``make signoff``, ``make
       signoff-credits``, then ``--release`` on the same build.
     - r007, section "Release bars"
   * - R6-2
     - CI took 22 minutes on a shared machine, over the 20 asked.
     - minor
     - Release 1.1's CI step left with its ECO; CI was timed alone in a
       fresh clone with an empty HOME.
     - r008, section "CI"
   * - R6-3
     - The block has no spare cells, so any fix after tape-out changes the
       base layers, and no decoupling cells on its 1.25 GHz rails.
     - moderate
     - Release 1.2: spare groups and decaps, specified in the plan first
       (sections Spare cells and Decoupling).
     - ``make spare-report``, ``make decap-table``, r008
   * - R6-4
     - The receive parser's tightest control registers take no metal fix:
       ``u_rx.u_packet.expected_ackid_q[0]`` keeps 26.2 ps, and a spare
       gate with no wire and the margin needs 35 ps. In release 1.1, 31 of
       the parser's flops were below 35 ps (acknowledgement queue,
       ``expected_ackid_q``, ``input_state_q``, accept events).
     - major
     - The plan lists them as base-layer only, with the assembler's three
       tightest credit counters. Reserving slack on them would change the
       receive pipeline's RTL, which a release of the same function does
       not do.
     - ``make unit-slack`` lists every control flop under 35 ps (r008)
   * - R6-5
     - The plan's cost of a fix (20 ps and 1.76 ps per um) left out the
       spare's own delay and the slew of both legs. At 12 um the kinds cost
       44 to 60 ps, not 41, and at 30 um an ``AO21x1`` costs 92 ps, so with
       the margin it did not fit the 1% point of the other flops (97.7 ps)
       as the plan said.
     - moderate
     - Cost redone from the Liberty tables (``AO21x1`` 28 + 2.1 d ps); the
       distance in all other logic cut from 30 to 25 um, where an
       ``AO21x1`` with the margin fits 99% of the other flops. A trial put a
       spare ``AO21x1`` in series with nine assembler flops of the release
       layout, timed on global routes: 36 to 44 ps at 3 to 5 um, 50 to 52
       ps at 11 to 12 um, 71 to 74 ps at 24 to 26 um, against 35 to 38, 52
       to 54 and 79 to 82 by the formula.
     - ``make spare-report`` (distances against 12 and 25 um), ``make
       spare-trial`` (r008)
   * - R6-6
     - A change of release 1.1's size does not fit in its own place: only
       seven groups stood within 12 um of the 48 credit and grant
       registers, where its 95 ``AO21x1`` need 24 groups; the 24th nearest
       was 39 um away.
     - moderate
     - A 5 um grid of groups over the credit and grant logic; the spare
       report checks at least 24 groups within 12 um of it. It fails on the
       first layout of release 1.2 (seven groups), as it must.
     - ``make spare-report`` (``groups/changed_logic``), r008
   * - R6-7
     - The netlist without supply listed all 4,680 decaps, as cells without
       pins.
     - minor
     - The decaps are left out of the netlist without supply and of
       ``final.v``, and kept in the netlist with supply.
     - ``make views`` (r008)
   * - R6-8
     - The spares' leakage was given at TT only.
     - minor
     - The plan gives Liberty's figures with the inputs low: 9.7 nW a group
       at TT and 92 nW at SS, about 11 uW in all at SS.
     - arithmetic in the plan
   * - R6-9
     - The cost figures were stale (19 cells a group where the table adds
       to 20, 98 groups), run r008 was cited before it existed, and the
       range of 50 to 65% is in no requirement.
     - minor
     - Figures taken from the spare report of the release layout; r008 is
       cited once it is recorded; the range is named as the floorplan
       check's own.
     - r008
   * - R6-10
     - Outside the control units the clock leaf can be 20 um or more from a
       spare flop (``u_tx.u_window.stamp_q[26][10]``: 21 um), 3.4 fF and
       5.5 ps on a ``BUFx4`` leaf, not the 2 fF the plan gave.
     - minor
     - The plan gives the leaf wire up to the spare distance, its load and
       delay, and the hold check at FF that a fix then needs.
     - plan text; the report does not measure leaf distance per group
   * - R6-11
     - With one flop a group, the second state bit of a controller finds
       its flop 13 to 19 um away in the control units.
     - minor
     - The plan states that the distance rule covers one flop, and the
       distance of the second.
     - plan text
   * - R6-12
     - A spare flop on a gated leaf is clocked only while its region's
       enable is high, and the plan had no rule for the enable.
     - minor
     - The plan states that such a fix also extends the enable; a group
       stands within 4 um of the five gates, whose worst enable keeps 68 ps.
     - plan text; no simulation of such a fix was run
   * - R6-13
     - Decap pass 3 follows the flow's drop map at default activity (17%
       worst, hot spots away from sign-off's), so the crossing FIFOs'
       register files got none; 230 of 598 clock drivers got less than
       their 2.4 um.
     - minor
     - Not changed: the workload's activity exists only after sign-off's
       own simulation. The plan says what pass 3 follows, and r008 gives
       each pass's count.
     - r008, section "Decaps as built"

Seventh review: release 1.2's function
--------------------------------------

A functional review of release 1.2, made by reading the interface page, the
link-protocol page, the RTL, the bench and the RapidIO serial testbench with
parallel symbols, gave R7-1 to R7-6. Release 1.3 fixes R7-1 to R7-5 by a
metal-only ECO on release 1.2's routed database (plan, "Release 1.3: a
metal-only ECO"). Each test below was run once on release 1.2's RTL with the
bench of 1.3 and failed there (run r009 keeps the failing lines), and passes
on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R7-1
     - Packets 5, 6 and 7 outstanding, the partner has accepted 5 and 6 and
       its packet-accepted(6) is on the line when ``pcs_link_up`` falls for
       100 cycles. At the next initialization the link-response names 7;
       the window numbers every packet from 7 and sends it again, so 5 and
       6 reach the partner's fabric twice. The interface page prescribed
       it, the bench allowed duplicates, and the link-protocol model had no
       re-initialization.
     - major
     - The link-response of an initialization is taken as in recovery: the
       packets before its ackID are released when it lies in the window,
       and everything is renumbered only when it does not. The interface
       page states what happens when the partner was reset and what
       software does about it. One ``OR2x2`` spare.
     - ``lreset`` (link drops with acknowledgements lost: no duplicate, no
       loss, figures ``link_drop_delivered_twice`` and
       ``link_drop_lost``, goals of at most 0; the model's counterexample
       step by step (LP-17); a second drop before the link-response of
       initialization (LP-18); a reset partner set from ``STATUS``);
       ``make model``
   * - R7-2
     - A control symbol with a bad CRC-5 was answered with cause
       ``00101``, an error symbol with ``00110`` (lack of resources) and a
       restart-from-retry in the normal state with ``00010``. The bench took
       its expected causes from the design's own package and could not see
       it.
     - moderate
     - RapidIO's codes, translated where the symbol is built: ``00010``,
       ``00101`` and ``11111``. The bench types its causes from the
       reference (TC3, steps 12 and 13) and the interface page. Eleven
       spares of one group's kinds.
     - ``errors``
   * - R7-3
     - After 240 quiet cycles the count of status symbols sent had
       saturated, so the link initialized as soon as seven arrived, having
       sent a few since the partner's first.
     - minor
     - A status sent counts only while an error-free status has been
       received since the last error (TC2, step 3). One ``AO32x1``.
     - ``lreset`` (a partner quiet for 300 cycles)
   * - R7-4
     - With ``SET_INBOUND_ACKID`` and an end-of-packet in the same lclk
       cycle, in either slot, the packet was accepted with the old ackID,
       counted and committed.
     - minor
     - The command discards the packet in progress from the start of its
       cycle. One ``AND2x2``; the path keeps 38 ps by the ECO's own
       extraction.
     - ``ring`` (the end-of-packet stepped over five cycles, both slots)
   * - R7-5
     - ``TX_ERRORS`` counted packet timeouts but not link-request timeouts,
       and the register table said only "timeouts".
     - minor
     - Decided: link-request timeouts count, each link-request sent again
       for want of a link-response; the register table says so. One
       ``NOR2x1`` and one ``AO32x1``.
     - ``timeout``
   * - R7-6
     - The spares had never carried a fix: the ECO script adds cells, so no
       metal-only change had been routed and signed off.
     - moderate
     - The metal-only stage (``flow/eco_spares.tcl``), the proof of a
       spares patch before layout, the estimate, and the spare report on
       the ECO layout; release 1.3 is built with it.
     - ``make eco ECO=errata``, ``make eco-spare-proof``; sign-off's
       ``frozen`` keeping ``base_layers``; run r009

Before the layout of release 1.3 was signed off, a separate review pass,
kept apart from the fixes, read the requirements, the changed interface and
link-protocol pages, the models and the plan's section on the ECO, and worked
the re-initialization, partner-reset and cause cases through them (LP-17 and
LP-18, all or none accepted, the last acknowledgement lost, a retry or a
recovery under way at the drop, a full window, ackIDs wrapping through 0,
stale symbols before the link-response, and each cause against the
reference; these came out right). The pass also ran ``make model`` (32
runs as expected, 238 s). That gave R7-7 to R7-16. Running the bench at
further seeds gave R7-17, and sign-off's mutation run on the patched copy
gave R7-18.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R7-7
     - Partner reset: with a full window a reset value lies in the window 31
       times in 32, and the packets before it are released and lost
       silently. The page's procedure named ``pcs_link_up``, which no
       register shows, and "before the link comes up", which the block
       cannot wait for; its fallback, an lclk reset, loses packets too.
     - major
     - Page: output state 3 as the observable, the partner's port held
       until both ackIDs are set, what is lost when that is missed, and
       what an lclk reset loses. Not in 1.3: a control bit that holds the
       initialization's link-request needs a register and logic, a
       base-layer change carried to the next revision.
     - page text; ``lreset`` (a partner reset with its inbound ackID left
       at 0: the packet on the line at the drop is released, counted and
       lost, as the page states)
   * - R7-8
     - Partner reset: the receive direction was left out; the block keeps
       expecting its old inbound ackID and refuses the partner's packets,
       and a partner that restarts on an unexpected link-response (TC4,
       step 8) loops.
     - moderate
     - Page: software also sets this block's inbound ackID (or the
       partner's outbound one).
     - page text
   * - R7-9
     - A link-response outside the window in an ordinary recovery had no
       stated outcome.
     - moderate
     - Page: a row (nothing released, every packet renumbered from it; the
       reference restarts the link instead). No design change.
     - page text
   * - R7-10
     - A packet in reception when the link drops: a start-of-packet after
       the next initialization ends it, and the remnant's CRC-16 fails.
     - minor
     - Page: the outcome (one error and one recovery, nothing lost). Ending
       the packet at the drop is a base-layer change.
     - page text
   * - R7-11
     - Control symbols that the partner queued before the drop: a late
       packet-accepted can release packets against the new window.
     - minor
     - Page: stated as a requirement on the partner.
     - page text
   * - R7-12
     - The page credited TC3 with more causes than it checks, and gave no
       order when a packet fails several checks.
     - minor
     - Page: TC3 steps 12 and 13 named for their two codes, RapidIO for the
       rest; length, CRC-16, ackID in that order.
     - page text; ``errors``
   * - R7-13
     - The status count's wording contradicted itself, the slower rate
       before the first status that TC2 expects was not mentioned, and the
       restart of both counts when ``pcs_link_up`` falls was not stated.
     - minor
     - Page text.
     - page text
   * - R7-14
     - ``SET_INBOUND_ACKID`` with a start-of-packet or a link-request in its
       cycle had no stated outcome; the second is answered with the old
       ackID and costs a second recovery.
     - minor
     - Page: both rows. Answering with the command's value is a base-layer
       change.
     - page text; ``ring`` covers the start in the command's cycle
   * - R7-15
     - ``TX_ERRORS``: no row for a link-response in the cycle of the
       link-request's timeout; a partner that ignores the first link-request
       adds a count per drop; the block retries for ever where the
       reference gives up after three (TC4, step 7).
     - minor
     - Page: a row and a note under ``TX_ERRORS``.
     - page text
   * - R7-16
     - The plan timed only the changed pins, read R7-3 with its logic
       inverted, bounded no mask layer, gave no rule for a constant one, and
       did not say that 1.2's test program no longer fits.
     - minor
     - Plan text. Sign-off's timing of the whole ECO layout covers the
       tapped nets (run r009).
     - run r009
   * - R7-17
     - The bench's credit check (``lreset``, seed 4) counted a fifth start
       in a burst of one priority: the fabric source still skipped offers at
       random, the burst outlasted a credit round trip, and the fifth start
       used a returned credit, which the interface page allows. A bench
       fault, in release 1.2's bench too.
     - minor
     - Release 1.3's bench holds the source's gaps at zero while a burst is
       offered and measured, and restores them after it; with five or three
       credits in a copy of the RTL the check still fails (seeds 1 to 4).
       Release 1.2's bench is not changed.
     - ``lreset`` at seeds 1 to 12 on the patched copy (run r009)
   * - R7-18
     - Control mutant 93 survived the bench on the patched copy: the choice
       between the two write slots' data for an odd bank of the replay
       buffer (``srio_tx_replay``, ``bank_wdata_q``) held at slot 1. In
       release 1.2's run it had been set aside by the mutation rule.
     - minor
     - No design change: the mutant is equivalent under the port's write
       rule. A beat carries an even word in slot 0 and the odd word after
       it in slot 1, and only a packet's last beat holds one even word, so
       slot 0 never writes an odd address and an odd bank is written from
       slot 1 whenever it is written. An immediate assertion of that rule
       in a copy of the RTL held over the bench's twelve runs built with
       assertions, and its reverse fired (run r009). Sign-off's bench build
       has no assertions, so the rule is not checked there.
     - run r009 (the assertion experiment)

Eighth review: release 1.4's power plan
---------------------------------------

Release 1.4 builds release 1.3's function on new base layers at lower power
(plan, "Power"). Three items were open from release 1.3 and are carried to
the next release whose bench may change, since the bench of release 1.4 is
the locked bench of release 1.3. A review pass kept apart from the plan then
read the requirements, the plan's section "Power" and the breakdown of
release 1.3's layout, with the kit's Liberty and LEF views for the cells'
behaviour, and worked through them a memory behind its gate in the first
cycle after each reset and at its first access, scan shift and capture, each
gate enable at SS and its hold at FF, the receive region's gate and the first
word of a packet, a stalled FIFO behind a closed gate, a register beside a
crossing, insertion and skew with the new gated branches, and the flavour
swap on a routed database. It recomputed the memory gates' saving (22.6 to
24.8 mW, 62.3 mW in all) and found the cases after reset, in scan, at the
receive gate, in a stalled FIFO and beside a crossing to hold. That gave
R8-4 to R8-15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R8-1
     - Release 1.3's metal-only stage counted 50 changed nets where
       sign-off's frozen check counted 52, and the two counts were not
       traced. A metal-only stage must list every net whose wiring it
       changes.
     - minor
     - Open, carried: no metal-only change is part of release 1.4.
     - the next metal-only ECO
   * - R8-2
     - Control mutant 93 is equivalent only under the replay buffer's write
       rule (R7-18), which an assertion run outside sign-off holds; no
       sign-off check does.
     - minor
     - Open, carried: the check needs the bench, which release 1.4 keeps
       locked.
     - the next release whose bench may change
   * - R8-3
     - R7-7's control bit, R7-10 and R7-14 need new base layers, and R7-9,
       R7-10 and R7-11 have no bench case.
     - minor
     - Open, carried: release 1.4 keeps release 1.3's function exactly.
     - the next functional base-layer release
   * - R8-4
     - A memory gate is slower than the leaf buffer it replaces, so a
       memory's lead ahead of its registers shrinks. At FF a register that
       drives a memory input directly keeps hold only while the lead covers
       the memory's 50 ps hold plus 10 ps of uncertainty, and a read path
       out of the far arm loses what the lead loses.
     - moderate
     - The delay cells cannot take back the gate's own delay, so the lead is
       measured per memory instead of promised (13 to 62 ps in r010, the
       FIFOs' fclk ports and the replay banks least), hold repair buffers
       each memory input, and sign-off times hold at every memory pin at FF
       with its derates.
     - sign-off's ``slack`` (hold at FF, setup at SS, both modes); run r010
   * - R8-5
     - A gate's clock pin comes ahead of the memory's by the gate's delay,
       so a memory enable loses 57 to 90 ps against the memory's own enable
       pin, and the plan gave no slack for the 20 enable paths.
     - moderate
     - Each gate enable is timed against its own propagated clock by
       ``gating_share``, which now lists every gate. The least slack of a
       memory gate's enable is over 240 ps, since the enables come from
       registers near the memories.
     - ``make check-final`` (``gating_share``); run r010
   * - R8-6
     - The swap keeps 22 ps of setup at SS, which does not cover 5% OCV
       unless the swap's timing applies it.
     - moderate
     - The swap reads the functional SDC, whose 5% derates, early and late,
       and uncertainties apply, on the flow's own extraction. Sign-off's
       extraction and timing judge the result.
     - sign-off's ``slack``; run r010
   * - R8-7
     - Synchronizer flops have nearly a cycle of slack, so the swap would
       move them to RVT first; a slower flop resolves metastability more
       slowly, and no check of the swap sees it.
     - moderate
     - Every flop of a synchronizer stage (``*sync*.stage?_q*``) keeps its
       flavour (``vt_keep_cells``).
     - ``flow/vt_swap.tcl``; the swap list of run r010 holds no such flop
   * - R8-8
     - A cell on a clock network has no data slack, so a swap by slack would
       take the delay cells ahead of a gate first, and no take-back would
       find them.
     - moderate
     - The swap leaves out every held cell (the trees, their delay cells and
       gates are held from repair) and every cell whose output the timer
       propagates a clock on, and it stops if a swapped cell drives a clock.
     - ``flow/vt_swap.tcl``; run r010
   * - R8-9
     - "At least half of the leakage at SS" did not follow from the
       breakdown: it needs about three quarters of the swappable LVT
       leakage to move, and a whole band swapped at once fails its paths.
     - minor
     - The estimate is stated as about half. The swap takes back only the
       failing round's swaps, runs SLVT to LVT first, and the project's
       leakage check measures the result.
     - ``make check-final`` (``leakage_check``); run r010
   * - R8-10
     - Twenty new gated branches with a lead spread of 15 to 60 ps, and no
       skew figure for them.
     - minor
     - Skew counts the flops of every branch, gated or not, and the
       memories' lead is reported apart, per memory. The memory gates clock
       no flop.
     - ``make check-final`` (``clock_report``); run r010
   * - R8-11
     - The plan said that shift holds each memory disabled, while also
       saying that the gates add no enable logic.
     - minor
     - Plan text: the wrapper's existing term ``ce & ~scan_en`` holds the
       memory disabled in shift, and ``scan_en`` holds the gate open.
     - plan text
   * - R8-12
     - The plan said RVT clock trees would take about 60 of the 70 ps of
       insertion to spare; with buffers 30% slower at SS, up to 84.
     - minor
     - Plan text. The trees stay LVT.
     - plan text
   * - R8-13
     - The enable shares quoted by the plan were not in the breakdown, and
       the targets and their corners were not stated.
     - minor
     - Plan text: the shares come from sign-off's activity of r009; the
       power goal is at sign-off's typical corner and the leakage target
       at SS.
     - plan text
   * - R8-14
     - With 25 gates, a count of listed gates would break the limit of six
       regional gates.
     - minor
     - ``gating_share`` counts only the regional gates for the share and
       times the memory gates in a class of their own.
     - ``make check-final``; run r010
   * - R8-15
     - The largest register group that the breakdown ranks for gating,
       ``u_mirror.snapshot_q``, takes the ring's value across a crossing;
       the largest ten save 1.54 mW, not 1.6.
     - minor
     - No register is gated in release 1.4. A later register-gating list
       must leave out registers beside a crossing or gate them on their
       synchronized handshake. Plan text corrected.
     - plan text

Sign-off's mutation run on release 1.4 (run r010) then gave R8-16.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R8-16
     - Three mutants of the draw survive by holding a clock gate open: the
       queue and transmit gates' enables stuck at 1 (``srio_iq.sv`` line
       187, ``srio_tx.sv`` line 355), and a gate's test enable inverted in
       ``srio_clock_gate.sv``, which release 1.4 instantiates at each
       memory clock pin. A gate held open changes power, not function, so
       the bench cannot see them.
     - minor
     - No design change. A better test needs a power or clock-activity
       check in the bench, which is locked for release 1.4; carried to the
       next release whose bench may change. Sign-off's mutation bars (26 of
       30, 20 of 20 control) hold.
     - sign-off's ``mutants``; run r010

``make unit-slack`` on release 1.4's layout, after the release run, gave
R8-17.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R8-17
     - The flavour swap spends the slack of the control units down to its
       thresholds, so 157 control registers of release 1.4 keep less than
       the 35 ps that a spare gate needs for a metal fix, against 70 in
       release 1.2. The plan's cost of the swap named no such cost.
     - moderate
     - Open, carried: the next base-layer release keeps the control units'
       cells out of the swap below the spare plan's 35 ps plus the margin,
       as ``vt_keep_cells`` does for the spares. Release 1.4's fixes to
       those registers need base layers.
     - ``make unit-slack``; run r010

Ninth review: release 1.5's function
------------------------------------

Release 1.5 changes the function for R7-7, R7-10 and R7-14, and gives R7-9
and R7-11 bench cases (interface page, "Holding the initialization",
"Resetting the partner", "Packet cut by a link drop", "Acknowledgements
across a link drop" and "Clock activity"). The rows were written first and
the models brought to them (``make model``, 38 runs as expected in 274 s).
Before the RTL was written, a review pass that had no part in the change
read the requirements, the new rows of the interface and link-protocol
pages and the models' results, reran two model runs, and worked these cases
through the rows: ``HOLD_INIT`` across a link drop, an lclk reset and an rclk
reset and written in the cycle of a drop; a packet cut at its first, middle
and last symbol and at its intermediate CRC; a link-request in the cycle of
``SET_INBOUND_ACKID`` and in the cycles before and after it; a stale
acknowledgement before, in and after the cycle of the initialization's
link-response; the clock-activity rules in the first cycle after each reset
and in scan shift; and the partner-reset procedure with a full window. The
cases not listed below came out right. Every fix is page text. No finding
changed a rule that the RTL implements, so the RTL was written after the
review from the reviewed rows, while the page text was corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R9-1
     - A partner that sends no status until its software has set its
       ackIDs: the block never shows the link initialized, so the
       procedure's wait for bit 0 with output state 3 never ends. The model
       passed because its block initialized without the partner's status.
     - moderate
     - Page: the procedure waits for output state 3 after the partner's
       reset, with bit 0 set or clear. While held, the output side takes no
       link event from the drop on.
     - page text; ``lreset``'s held partner reset (R7-7) has a partner
       that sends status, so a silent partner is not tested
   * - R9-2
     - The output side's cut-off at a drop had no edge, so an
       acknowledgement shortly before the drop had no stated outcome.
     - moderate
     - Page: a symbol sampled at edge D - 4 or earlier acts if the queue
       has taken it by the cycle that begins at D - 1, and one sampled at
       D - 3 or later is never taken (release 1.4's pipeline).
     - page text; LP-21 has no bench case
   * - R9-3
     - A stale acknowledgement in slot 1 of the link-response's cycle: the
       interface page gave a recovery, the link-protocol page's event order
       and the cycle-level model none.
     - minor
     - Page: an acknowledgement in slot 1 of that cycle, or later, is
       judged against the window after the rewind. The model's abstraction
       is described and hides no loss for a partner that keeps the rules.
     - page text; no bench case puts a symbol in slot 1 of that cycle
   * - R9-4
     - After an lclk reset, a link-request taken before the first
       ``SET_INBOUND_ACKID`` is not answered; the row said it was answered
       with the old ackID.
     - minor
     - Page: the outcome added to the row and to "Telling releases apart".
     - ``ring`` (R7-14, the cycles before, of and after the command); the
       case after an lclk reset has no bench case
   * - R9-5
     - ``TX_RETRIES`` and ``TX_ERRORS`` counted from "link-request queued",
       an internal event, so a bench could not know the count.
     - minor
     - Page: the order is free between initialization and the
       link-request's first symbol on ``pcs_tx``; counted from there until
       the link-response.
     - page text; no bench case
   * - R9-6
     - A packet ended two cycles before the drop is "answered as usual",
       but its packet-accepted may be cleared at the drop.
     - minor
     - Page: its packet-accepted leaves only if on ``pcs_tx`` by edge D + 3; the packet is
       still accepted, counted and delivered, and the next link-response
       names the next ackID.
     - ``lreset`` (R7-10, end-of-packet at D - 2 and D - 1)
   * - R9-7
     - The receive gate's rule counted symbols presented during reset and
       scan, which the block does not take.
     - minor
     - Page: only slots from the fifth edge after the reset's release
       count, and the gate is free for seven edges after ``scan_en`` falls.
     - the clock-activity checks of the extra bench (``+clock_watch``)
   * - R9-8
     - "The window takes no event while held" contradicted assembly and
       credit grants, which go on.
     - minor
     - Page: no link event (release, rewind, send, timeout); ``STATUS``
       bits 20:16 and 29:24 do not change.
     - ``lreset`` (R7-7: no link-request and no packet while held)
   * - R9-9
     - Software for release 1.4 that writes ``CONTROL`` with all ones holds
       every initialization on release 1.5.
     - minor
     - Page and integration notes: such software must write bit 1 as
       zero.
     - page text
   * - R9-10
     - With ``HOLD_INIT`` left set after a ``LINK_REQUEST`` release, a later
       plain drop is held, and software that then sets the ackIDs as after
       a partner reset makes packets arrive twice.
     - minor
     - Page: every drop is held while the bit is set; after a drop that
       software did not cause it releases the link and sets neither ackID.
     - page text
   * - R9-11
     - ``LINK_REQUEST`` had no stated outcome in output states 0 to 2, and
       "as in release 1.4" cited nothing.
     - minor
     - Page: one row per output state and for ``pcs_link_up`` low.
     - page text; ``ring``
   * - R9-12
     - Three clock-activity rules could not be checked as written: the
       memory rule needs the macro's enable pin, the queue and assembler
       gates around resets had no edges, and the idle rule exempted
       ``CONTROL`` writes alone.
     - minor
     - Page: the memory rule is stated at the macro's clock and enable
       pins, those two gates are free from a reset until the flush has
       ended, and a configuration copy opens no gate.
     - the clock-activity checks of the extra bench (``+clock_watch``)

Writing the RTL and the bench of release 1.5, and sign-off's mutation run on
them (run r011), then gave R9-13 to R9-16.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R9-13
     - A start-of-packet followed by a stomp or an end-of-packet in the same
       cycle as ``SET_INBOUND_ACKID`` still gets a packet-retry or a
       packet-not-accepted, where the row "``SET_INBOUND_ACKID`` and a
       start-of-packet" says that the packet is discarded. Found by reading
       the receive parser while writing R7-14; release 1.4 behaves the same.
     - minor
     - Open: not among release 1.5's changes. The fix is one term on the
       start-of-packet branch of ``srio_rx_packet``; it needs a bench case
       and a functional release.
     - none yet
   * - R9-14
     - The design's own bench may not bind checkers into the design
       (sign-off's design check refuses a bind as a reach inside it), so the
       clock-activity checks (R8-16) and the replay buffer's write rule
       (R8-2) run in an extra bench, which sign-off builds and runs for
       coverage and mutants, but not in a release run.
     - minor
     - No design change. The extra bench (``tb/srio_tb_binds.sv`` with the
       design's bench, runs ``random`` seed 1 and ``errors`` with
       ``+clock_watch``) catches the three gate mutants of r010 (15, 26 and
       28, drawn again); the mutation bars hold on the design's own bench
       alone (26 of 30 and 19 of 20).
     - sign-off's ``coverage`` and ``mutants``; run r011
   * - R9-15
     - Control mutant 93 survives again: the replay buffer's write rule
       makes it equivalent (R7-18), and sign-off's mutation builds flatten
       ``srio_tx_replay``, so the bound write-rule checker has nothing to
       attach to in them.
     - minor
     - No design change: equivalent under the rule, which the extra bench
       holds on the RTL (a build of the ``ring`` run with the checkers held
       it over 44,676 writes from slot 0, and it fired on a copy with the
       rule broken).
     - the extra bench; run r011
   * - R9-16
     - Mutant 7 survives: bit 1 of the count of waiting descriptors stuck at
       0 in ``avail_two`` (``srio_iq_control``). It only stops a second
       packet from sharing a line read when two or three descriptors wait,
       so the same packets leave in the same order and only the cycle in
       which they reach the inbound FIFO changes.
     - minor
     - No design change, and no test from the pages can see it: the
       interface page fixes no ``m_axis`` timing beyond packets without
       gaps, which the minimum-stream case checks. It is a loss of
       read-sharing, not of function.
     - sign-off's ``mutants`` (survivor); run r011

The items carried open from release 1.4 stand as follows after release 1.5:

.. list-table::
   :header-rows: 1

   * - ID
     - State in release 1.5
     - Test or run
   * - R8-1
     - open until the next metal-only ECO
     - the next metal-only ECO
   * - R8-2
     - closed: the write rule is held by a checker that sign-off's extra
       bench builds and runs on the RTL; mutant 93 stays listed as
       equivalent under it (R9-15), and a release run does not run the
       extra bench (R9-14)
     - run r011
   * - R8-3
     - closed: R7-7, R7-10 and R7-14 changed, and R7-9, R7-10 and R7-11
       have bench cases that fail on release 1.4's RTL or on a copy with
       the rule removed
     - ``lreset``, ``ring``, ``timeout``; run r011
   * - R8-16
     - closed: the extra bench's clock checks catch a regional enable
       stuck at 1 and an inverted test enable (mutants 15, 26 and 28)
     - sign-off's ``mutants``; run r011
   * - R8-17
     - closed: the flavour swap keeps the control units' slack, and ``make
       unit-slack`` fails on a register below 35 ps after the swap that was
       not below it before; 73 control registers are below 35 ps before the
       swap and 71 after it
     - ``make unit-slack``; run r011

Faults of release 1.5, corrected in release 1.6
-----------------------------------------------

Four faults of release 1.5 were shown by concrete cases after its release:
three in the RTL and one in the shift-mode constraints. Each fix was made at
its cause, each has a test that fails on release 1.5 and passes on 1.6, and
the block was laid out once more for all four (run r012).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R10-1
     - A partner sends status symbols ``32'h80FF_0F00``. The block takes
       each as a control symbol with a bad CRC-5 and sends
       ``32'h80FF_1D00``, so the link never initializes with a RapidIO
       partner (RapidIO serial testbench with parallel symbols, test case
       TC2, step 1). The CRC-5 stopped after bits 31:13 without RapidIO's
       closing zero bit, in the RTL, the page, the model and the bench alike.
     - serious
     - Page, model, bench and RTL: the CRC-5 runs one zero bit after the 19
       field bits; five vectors typed from the reference document.
     - every bench run (vectors, first status on ``pcs_tx``, the partner's
       check of every control symbol)
   * - R10-2
     - Packet A of 18 to 66 bytes from slot 1, or 92 to 268 bytes (4 mod 8)
       from slot 0, ended by the start-of-packet of an 8-byte packet B that
       is refused: A is accepted and counted, but its last 64-bit word on
       ``m_axis`` is stale memory. A cancel in the queue bank dropped every
       staged write, A's last word included.
     - serious
     - RTL: a cancel drops only the staged word that came without its
       packet's commit. A retry, ``SET_INBOUND_ACKID`` and a destination
       drop of B reach the bank by the same cancel and failed the same way
       in a trial outside the bench.
     - ``errors`` (28 trials, bad CRC-16 and wrong ackID of B, both lclk
       phases); retry, ``SET_INBOUND_ACKID`` and destination-drop variants
       have no bench case
   * - R10-3
     - All three resets fall together and rise 5.0 to 6.0 ns later from a
       random power-up state: in about one power-up in twelve lclk takes a
       command (``SET_INBOUND_ACKID`` with a random ackID) or a configuration
       that was never written, because the rclk half of the handshakes
       restarted through a synchronizer that is not reset. The status mirror
       restarted the same way.
     - moderate
     - RTL: while an lclk reset overlaps an rclk reset, lclk takes nothing
       until it sees the rclk logic out of reset; the mirror's live mark
       waits for the same.
     - ``make powerup`` (all ones and 200 random states; 14 of 201 failed
       on release 1.5); the STATUS read after every run's power-up
   * - R10-4
     - Shift mode held ``scan_en`` at 1 on the port. The kit's ICGx5 then
       leaves only conditional falling arcs from CLK to GCLK, so OpenSTA
       passes no rising edge through the five regional gates: at global
       placement the scan inputs of 8,479 flops were unconstrained in
       shift, and the memories' pins and 90 of the 100 clock-gate checks
       went untimed. The CI check failed an endpoint only when both modes
       left it unconstrained, and the flavour swap judged hold in
       functional mode alone.
     - minor
     - Constraints: SE held at 1 on every clocked scan flop, found by
       query, and ``scan_en`` timed into the gates and memory enables; the
       hand-off SDC follows. Flow: a shift-hold stage after the swap that
       repairs and checks shift hold with both modes. The check fails a
       flop's D or a scan flop's SI that its mode leaves unconstrained.
     - ``make test-check-constraints``; the shift-hold stage; sign-off's
       shift timing in run r012
