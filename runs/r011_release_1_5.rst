r011: release 1.5
=================

Release 1.5 is a functional revision on new base layers. It adds the control
``HOLD_INIT`` (R7-7), ends a packet cut by a link drop without an error
(R7-10) and answers a link-request in the cycle of ``SET_INBOUND_ACKID`` with
the command's ackID (R7-14). It keeps release 1.4's flow and power cuts,
outline, pins and memory places, and its flavour swap now keeps the slack
that a metal fix needs in the control units (R8-17). This record holds the
release run from a clean checkout, each functional change with its bench
case, the model runs, the mutants, the control registers before and after
the swap, release 1.4 against 1.5, and what failed or was not run.

How it ran
----------

1. A clone of commit ``82deb74`` with a new, empty build folder ran
   ``make gds check-final test-final-checks spare-report test-spare-report``
   at four threads (10 minutes). Its final DEF has the SHA-256 of the trial
   layout built from the same RTL before the commit (``e78c72a6...``), so
   the flow repeats exactly. ``make model`` ran alongside (4 threads).
2. On the same build: ``make signoff SIGNOFF_ARGS=--record`` (40 minutes).
   Make rebuilt nothing, ran the project's checks of the final layout, the
   control registers before and after the swap (``make unit-slack``), the
   scan shift simulation of the final netlist and the check of unknown
   outputs, then the sign-off command, which wrote the rows of
   ``srio_port`` in ``runs/signoff.csv``.
3. On the same build: ``signoff run signoff/srio_port.toml --release`` with
   its own output folder; alongside it ``make image``, ``make views``,
   ``make test-views``, ``make power-idle``, ``make test-power-idle``,
   ``make clock-table``, ``make trunk-table`` and ``make clock-image``.
4. On the same build, after the release run: the drc check alone with two
   more seeds, side by side, and ``make power-table`` with release 1.4's
   sign-off folder, layout and idle run linked under ``build/power_ref/``.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srio_port.toml --record --out build/signoff/srio_port
   PASS  lock, size, placement, structure, design, equiv, grid, crossings,
         coverage, lvs, rtl, electrical, parasitics, slack, corners, bench,
         macros, gatesim, routing, power, drc, mutants, ir, constrained,
         exceptions, clocks, sdc, goals
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_port: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

   figures: power_mw=60.524 setup_slack_ns=0.019481 hold_slack_ns=0.011277
            cell_area_um2=9151.6 synth_cells=47052 wire_length_um=3.8548e+05
            bench_partner_reset_lost=0 bench_partner_reset_delivered_twice=0
            bench_link_drop_delivered_twice=0 bench_link_drop_lost=0
   goals:   power_mw 60.524 (at most 62.0), partner reset 0 lost and 0
            delivered twice, and the eight goals of earlier releases
   mutants: all 29 of 30 (1 set aside), control 19 of 20
   coverage: lines 99.6%, branches 99.1%
   ir:      VDD 1.05%, VSS 1.07% (7.5 mV at u_ofifo.u_bank_low.u_macro)

The release bars on the same build:

.. code-block:: text

   signoff run signoff/srio_port.toml --release --out build/signoff/release
   PASS  mutants      2 of 2 items passed
         note: survivor 7, 15, 26, 28 (all) and 93 (control)
   PASS  record       27 of 27 items passed
   SIGNOFF PASS srio_port: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its figures equal those of the record run. It took 31 minutes, with the
views, the idle run and the trunk plan's tables alongside. A release run
counts the design's own bench alone for coverage and mutants, so the gate
mutants 15, 26 and 28, which only the extra bench's clock checks catch,
survive there (26 of 30 and 19 of 20, against bars of 26 and 14; design
review R9-14).

The project's checks of the final layout (``make check-final``):

.. code-block:: text

   PASS lclk/insertion       292.9 ps latest, target 350 ps (9887 flops, mean 263.0 ps)
   PASS lclk/skew            18.5 ps, target 80 ps (earliest 253.8, latest 272.3 ps)
   PASS fclk/insertion       155.8 ps latest, target 350 ps (1317 flops, mean 142.7 ps)
   PASS fclk/skew            3.9 ps, target 80 ps (earliest 140.7, latest 144.6 ps)
   PASS gating/share         85.8% of 9887 lclk flops behind 5 regional gates, target 70% behind at most 6
   PASS gating/enable        u_gate_queue.u_icg/ENA setup slack 22.2 ps (the least of the regional gates)
   PASS gating/enable        u_iq.u_bank1.u_sram_low.u_gate.u_icg/ENA setup slack 248.5 ps (the least of the memory gates)
   PASS vt/slvt_share        2.0% SLVT (1252 of 62849 cells), target at most 25%
   PASS utilization          57.5% over the L (cells 9223 um2, macros 9363 um2, L 32338 um2), range 50 to 65%
   PASS leakage: 0.4369 mW at SS, at most 0.5140 mW

Each check failed on its bad input in ``make test-final-checks``. The scan
shift simulation passed through 12 chains and 11,530 flops, and the check of
unknown outputs after reset passed on the RTL (11,734 samples).

Functional changes and their bench cases
----------------------------------------

Each case was written from the interface page and fails on release 1.4's
RTL, or on a copy of the RTL with the rule removed; the lines below come
from those runs. Each passes on release 1.5 in sign-off's bench run.

.. list-table::
   :header-rows: 1

   * - Change
     - Bench case (run)
     - Failing line on release 1.4 or on the faulted copy
   * - R7-7, ``HOLD_INIT``: a partner reset with 30 packets outstanding
       from ackID 5 and the partner's inbound ackID left at 0; the page's
       procedure, released once by clearing ``HOLD_INIT`` and once by
       ``LINK_REQUEST``
     - ``lreset``; prints ``FIGURE partner_reset_lost`` and
       ``partner_reset_delivered_twice``, 0 and 0 on release 1.5
     - ``R7-7 partner reset held, released by clearing HOLD_INIT: 1
       link-requests and 3 packets while HOLD_INIT was set``, then ``27 of
       the 30 outstanding packets lost and 0 delivered twice``
   * - R7-10, a packet cut by a link drop after 2, 10, 21, 22 and 60 data
       symbols, and with its end-of-packet at D - 1 and D - 2
     - ``lreset``
     - ``partner cycle 39076: unexpected packet-not-accepted, cause 4`` and
       ``R7-10 link drop after 2 data symbols of a packet: 1
       packet-not-accepted or packet-retry and RX_ERRORS up by 1, expected
       none`` (the D - 1 and D - 2 trials pass on release 1.4)
   * - R7-14, a link-request in the cycle in which ``SET_INBOUND_ACKID``
       takes effect, found by start-of-packets swept across the command,
       and in the cycles before and after it
     - ``ring``
     - ``R7-14: link-request in the cycle in which SET_INBOUND_ACKID took
       effect answered with ackID 6 and the next packet refused and
       recovered, expected the command's 13 and no second recovery``
   * - R7-9, a recovery's link-response outside the window (no design
       change)
     - ``timeout``
     - on a copy that takes every link-response as inside the window:
       ``R7-9 link-response outside the window: priority 0 packet at the
       partner's fabric 0 times``
   * - R7-11, a packet-accepted kept across a drop and sent after the
       initialization's link-response (no design change)
     - ``lreset``
     - on a copy without the recovery on a stale packet-accepted: ``R7-11
       packet-accepted kept across a drop: 1 link-requests after the drop,
       expected that of the initialization and one of recovery``
   * - ``ID`` 32'h5352_0006 and ``CONTROL`` bit 1
     - ``ring``, ``rreset``
     - ``ring read of 5200 returned 53520005, expected 53520006``
   * - R8-16, clock activity: a regional enable stuck at 1, and a gate's
       test enable inverted
     - the extra bench (``random`` seed 1 and ``errors``, ``+clock_watch``)
     - ``clock activity: srio_tb.dut.u_gate_queue.u_icg passed lclk cycle
       2689 with the link idle for 64 cycles``; ``clk of
       srio_tb.dut.u_iq.u_bank0.u_sram_low.u_macro rose with its enable 0``
   * - R8-2, the replay buffer's write rule
     - the extra bench
     - on a copy whose assembler puts an odd word in slot 0: ``replay write
       rule: srio_tb.dut.u_tx.u_replay.u_replay_watch wrote odd address 1
       from slot 0``
   * - reference vectors with the model's own causes
     - every run
     - on a vector file with one cause changed: ``response vectors: 151
       read, 1 answered differently``

The bench still has no case for LP-21 (an acknowledgement shortly before a
drop), the second run of LP-22 (a stale link-response), LP-25 (the timing of
``HOLD_INIT``'s copy and resets while held), ``LINK_REQUEST`` in each output
state, a link-request before the first ``SET_INBOUND_ACKID`` after an lclk
reset, and a partner that sends no status until its ackIDs are set (design
review, ninth table).

Models
------

``make model`` ran in the release clone at four threads: 38 runs as
expected in 285 s (``model/README.rst`` has each run). The runs that must
fail failed in the way named: a partner reset without the hold loses a
packet (``link_partner_reset_unheld``), a window that takes a link event
while held is caught (``window_hold_ignored``), and taking acknowledgements
before the link-response, or keeping the queued symbols across the drop,
releases a packet that the partner forgot.

Mutants
-------

Sign-off's draw of 30 mutants over all modules and 20 in control logic
caught 29 and 19, with the extra bench. On the design's own bench alone,
which is what binds at a release, 26 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Fate
   * - 7
     - ``srio_iq_control``, bit 1 of the count of waiting descriptors stuck
       at 0 in ``avail_two``
     - survived: it only stops two packets sharing one line read, which no
       page fixes (design review R9-16)
   * - 8
     - ``srio_regfile_64x64``, ``~scan_en`` stuck at 1 in a write enable
     - set aside by sign-off's rule (scan mode only)
   * - 15, 26, 28
     - the queue gate's enable and the transmit gate's enable stuck at 1;
       a gate's test enable inverted
     - caught by the extra bench's clock checks (``errors`` with
       ``+clock_watch``); survivors in r010 (R8-16)
   * - 93
     - ``srio_tx_replay``, the choice of slot 1's data for an odd bank
       stuck at 1
     - survived: equivalent under the replay buffer's write rule (R7-18,
       R9-15)

Every other mutant was caught by the design's own bench.

Control registers before and after the swap
-------------------------------------------

``make unit-slack`` times the layout before the swap (``finish.def`` with
the swap stage's extraction) and after it (``final.def``), and fails when a
control register is below 35 ps after the swap that was not below it
before:

.. code-block:: text

   unit slack: 2429 control registers before the swap, 2429 after it
   unit              before   after
   assembler              0       0
   link_controller        2       2
   queue_control          7       6
   receive_parser        64      63
   all                   73      71
   PASS unit slack: 71 control registers without a metal fix after the swap, each without one before it (73)

Release 1.4 had 157 after its swap. The swap kept 1,698 of the 13,178 cells
on paths into control registers at their flavour, because 117 of the 2,429
control registers were below 40 ps before it. The 73 registers below 35 ps
before the swap lie on three paths of the layout as routed:

- receive parser, 64: from the classifier's data register
  (``u_rx.u_classify.data0_q``) through the packet checks into the
  acknowledgement queue (``u_rx.u_response.entry_q``, 45), the
  acknowledgement request (``ack_req_param0``, ``ack_req_param1``,
  ``ack_req_stype0``, 10), the expected ackID
  (``u_rx.u_packet.expected_ackid_q``, 5) and the input state, the
  not-accepted event and the discard flag (3), with one from the packet
  path into the realigner. These are the CRC-16 and ackID paths of one
  cycle that the architecture fixes, which release 1.2 had below 35 ps
  too (67 of its 70);
- queue control, 7: from the descriptor fetch and the order registers
  (``u_iq.u_control.desc_fetch_q``, ``order_fetch_q``,
  ``order_commit_q``) into the read plan (``plan_remain_q``,
  ``plan_tag_q``, ``plan_active_q``) and the read commit;
- link controller, 2: from the age of the oldest packet
  (``u_tx.u_link_ctrl.elapsed_q``) into the link-request timer
  (``request_timer_q``).

On the same flow release 1.4's RTL had 46 control registers below 35 ps
before the swap, 33 of them in the receive parser. The 31 more of release
1.5 lie on the receive parser's path from the classifier into the
acknowledgement queue, which release 1.5's walk of the received symbols
lengthens by the cut at a drop (R7-10) and the choice of the command's
ackID for a link-request (R7-14). That attribution comes from the paths'
end points and the changed RTL; no layout without either change was built.

The swap rule was chosen on trial layouts of release 1.4's RTL, each timed
by ``make unit-slack`` before and after the swap and by the leakage check:

.. list-table::
   :header-rows: 1

   * - Rule
     - Leakage at SS
     - Below 35 ps, before and after
     - Result
   * - every cell in the cone of a control register below 40 ps kept
     - 0.508 mW
     - 46, 45
     - passes, 1% below the limit
   * - cells below 40 ps on paths into control registers kept; a failing
       register takes back the round's swaps on its worst path only
     - 0.427 mW
     - 4 registers fell below 35 ps
     - fails the check: the timer carries the worst input slew forward,
       so a swap beside a path still slows it (35.0 to 36.0 ps fell to 34.3
       to 34.9 ps)
   * - as above, with the cones of the 25 registers at 35 to 40 ps kept
     - 0.502 mW
     - 46, 45
     - passes
   * - as above, but a failing register takes back the round's swaps on its
       worst path, on the cells that drive that path's other inputs, and
       else in its cone (the release rule)
     - 0.467 mW
     - 46, 44
     - passes, with 9% to the limit

The same check on release 1.4's layout (r010) finds 46 registers below
35 ps before the swap and 157 after, and fails on 113 of them, as it must.
Release 1.5's RTL was then laid out once in a trial build before its commit
(setup +19.5 ps at SS and hold +11.3 ps at FF by sign-off's ``slack``,
every ``electrical`` item passed); the release build repeated that layout
exactly.

Memory leads
------------

``make clock-table`` times each memory's clock pin against the registers
of its clock branch on the routed layout with the extracted wires, at each
corner (``build/layout/clock_report.fast.log`` and ``.slow.log``). At FF:

.. code-block:: text

   memory lead: u_ififo.u_bank_high.u_macro/rclk    69.4 ps, 11.6 ps ahead of its 1317 registers (fclk ungated), worst hold 68.3 ps
   memory lead: u_ififo.u_bank_low.u_macro/wclk    124.1 ps, 25.7 ps ahead of its 3643 registers (lclk queue), worst hold 26.1 ps
   memory lead: u_iq.u_bank2.u_sram_high.u_macro/clk 111.0 ps, 38.8 ps ahead of its 3643 registers (lclk queue), worst hold 31.4 ps
   memory lead: u_ofifo.u_bank_high.u_macro/wclk    71.9 ps,  9.1 ps ahead of its 1317 registers (fclk ungated), worst hold 55.5 ps
   memory lead: u_tx.u_replay.u_replay3.u_macro/clk 130.2 ps, 23.1 ps ahead of its 1567 registers (lclk tx), worst hold 44.1 ps
   memory lead: least 9.1 ps at u_ofifo.u_bank_high.u_macro/wclk; its worst hold path
                u_ofifo.write_pointer_q[4]$_DFF_P_/QN -> u_ofifo.u_bank_high.u_macro/waddr_in[4], slack 55.5 ps at the fast corner

The 20 memory clock pins lead their registers by 9.1 to 38.8 ps at FF and
by 17.2 to 55.9 ps at SS; the outbound FIFO's fclk write ports lead least.
The least lead's worst hold path, from the FIFO's write pointer into the
macro's write address, keeps +55.5 ps at FF, and the worst hold into any
memory at FF is +26.1 ps (``u_ififo.u_bank_low`` write port). Release 1.4's
figures (13 to 62 ps in r010) came from the clock-tree stage's log on
placement estimates, so the two ranges are not measured alike.

Release 1.4 against 1.5
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r010)
     - Release 1.5 (r011)
   * - power, workload at TT
     - 60.5 mW
     - 60.5 mW (60.524)
   * - power, idle link at TT
     - 36.3 mW
     - 36.3 mW (36.31)
   * - clock power at TT: sign-off's clock figure, memories' clock pins
     - 5.2 mW, 9.2 mW
     - 5.3 mW, 9.2 mW
   * - standard-cell leakage at SS
     - 0.41 mW
     - 0.44 mW
   * - worst setup, func SS
     - +22.4 ps
     - +19.5 ps
   * - worst hold, FF
     - +10.9 ps
     - +11.3 ps
   * - lclk insertion, skew
     - 287.5 ps, 16.9 ps
     - 292.9 ps, 18.5 ps
   * - fclk insertion, skew
     - 149.1 ps, 3.6 ps
     - 155.8 ps, 3.9 ps
   * - least regional gate enable slack
     - +27.0 ps (queue gate)
     - +22.2 ps (queue gate)
   * - SLVT share
     - 1.9%
     - 2.0%
   * - flavours, RVT, LVT, SLVT
     - 50,006, 11,285, 1,207
     - 48,225, 13,372, 1,252
   * - control registers below 35 ps after the swap
     - 157
     - 71 (73 before it)
   * - IR drop, VDD and VSS
     - 1.05%, 1.07%
     - 1.05%, 1.07%
   * - cell area
     - 9,096 um\ :sup:`2`
     - 9,152 um\ :sup:`2`
   * - synthesized cells
     - 47,240
     - 47,052
   * - spare groups, decaps
     - 207, 4,510
     - 245 (4,900 cells), 5,014
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.1%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 29 of 30, 19 of 20 (26 and 19 on the design's own bench)

Standard-cell leakage rose from 0.407 to 0.437 mW at SS (TT 0.0495 mW, FF
0.0297 mW), since the cells kept on paths into control registers stay LVT;
the limit is 0.514 mW.

Worst paths
-----------

From sign-off's timing reports of the record run (func; setup at SS, hold
at FF):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup
     - Hold
   * - lclk
     - +19.5 ps, ``u_tx.u_link_ctrl.event_ackid_q[0]`` to
       ``u_tx.u_window.outstanding_q[5]``
     - +11.3 ps, ``u_tx.u_sender.buffer_tag_q[5][0]`` to ``[4][0]``
   * - fclk
     - +31.2 ps, ``s_axis_tuser[0]`` to ``u_axis_in.credit_q[1]``
     - +13.6 ps, into ``u_ofifo.side_q[6][0]``
   * - rclk
     - +1,782.7 ps, ``ring_in_addr[14]`` to ``u_ring.out_data_q[29]``
     - +11.6 ps, into ``u_cfg.config_transfer_q[32]``

The worst lclk path is release 1.4's, from the link controller's event
register into the window's count of outstanding packets; none of release
1.5's new logic lies on it.

Layout
------

.. image:: ../doc/images/srio_port_layout.png
   :width: 480

The picture is drawn by ``make image`` from the routed layout, scaled to
640 pixels wide; cells that moved to RVT show in red, those that kept LVT
or SLVT in green. The spares are placed anew by the plan's rules (245
groups, 4,900 cells, 453.7 um\ :sup:`2`, every design cell within reach,
none used), and so are the decaps (5,014 cells, 773.9 um\ :sup:`2`).

Views, idle link and further drc draws
--------------------------------------

- ``make views`` wrote the hand-off views, and every read-back passed;
  ``make test-views`` showed each read-back failing on its bad input.
- ``make power-idle``: the link initialized by its own looped-back symbols
  before the window, and 5,000 lclk cycles passed with 20 control symbols
  sent and 20 received and no packet: 36.31 mW at TT (8.31 mW from the
  timer, 28.0 mW the memories' fixed figure; release 1.4: 36.26 mW).
  ``make test-power-idle`` failed it on a link held down, on a packet in
  the window and on a dump that reaches too few pins.
- ``make power-table`` with release 1.4's sign-off folder, layout and idle
  run and release 1.5's: the page (``doc/power_table.rst``) now holds 40
  register groups a run, and the full listing went to
  ``build/power_table/power_table_full.rst``. Release 1.5 draws 60.524 mW
  on the workload (release 1.4: 60.507), its clock trees 5.320 mW by
  sign-off's figure (5.249) and the memories' clock pins 9.151 mW, as in
  release 1.4. ``make test-power-table`` failed it on an unparsable line.
- ``make clock-table``, ``make trunk-table`` and ``make clock-image`` wrote
  the trunk plan's tables and picture from this layout.
- The drc check ran alone on the release build with two more seeds, side by
  side, each drawing 85 of the die's 425 windows (15 minutes each): seed 51
  and seed 52 both passed (3 of 3 items), with 53,472 and 55,261 markers in
  the rules that stock blocks break too, which sign-off does not judge.

CI
--

CI ran alone on the machine, after the release run and the drc draws, in a
fresh clone of ``3d740ff`` with an empty build folder and an empty HOME
(``env -i``, the tool paths only): ``.ci/run`` passed in 671 s (11.2
minutes; 768 s in r010). Commits after ``82deb74`` change documents and
the record rows only.

What failed or was not run
--------------------------

- A release run does not count the extra bench, so sign-off's release
  bars see the gate mutants 15, 26 and 28 as survivors (R9-14); they hold
  with 26 of 30 and 19 of 20.
- The bench has no case for LP-21, the second run of LP-22, LP-25,
  ``LINK_REQUEST`` in each output state, a link-request before the first
  ``SET_INBOUND_ACKID`` after an lclk reset, or a partner that sends no
  status until its ackIDs are set (design review, ninth table). R9-13 is
  open.
- The checkers of the extra bench did not run on the netlists: sign-off's
  gate-level runs use the design's own bench.
- The spares proof (``make eco-spare-proof``) needs a spares patch, and
  release 1.5 has none; the spare report ran on the new netlist and layout
  (245 groups, every design cell within reach).
- Power and IR drop rest on typical-only models of the memories, so they
  are estimates.
