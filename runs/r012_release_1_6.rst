r012: release 1.6
=================

Release 1.6 corrects four faults of release 1.5 (design review R10-1 to
R10-4) on new base layers: RapidIO's control-symbol CRC-5, the last word of
a packet that a refused packet ends, commands and configuration taken in
lclk after a short power-up reset, and shift-mode constraints under which
the timer passes no clock through the regional gates. It keeps release
1.5's outline, pins, memory places, power cuts and flow. This record holds
the runs that found the figures, the release run from a clean checkout, the
failing lines on release 1.5, and what was not run.

Faults and their tests
----------------------

Each bench test below was written from the interface page by someone other
than the author of the RTL change. Each test was run on release 1.5's RTL or
constraints (the failing line) and passes on release 1.6.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Failing line on release 1.5
   * - R10-1, the CRC-5 stopped after bits 31:13
     - every bench run: five vectors typed from the RapidIO serial
       testbench with parallel symbols, the block's first status on
       ``pcs_tx``, and the partner's check of every control symbol
     - ``first control symbol on pcs_tx 80ff1d00, expected the status
       80ff0f00 (RapidIO serial testbench with parallel symbols, test case
       TC2, step 1)``
   * - R10-2, a cancel dropped the staged last word of the packet before
     - ``errors``: 28 trials of a packet of 18 to 268 bytes ended by the
       start-of-packet of a refused 8-byte packet (bad CRC-16 or wrong
       ackID), from both lclk phases
     - ``18 of 28 packets ended by a refused packet changed on m_axis``, for
       example ``packet 57 (priority 1, 212 bytes) on m_axis with bytes 208
       to 211 changed``
   * - R10-3, the rclk half of the handshakes restarted through a
       synchronizer that is not reset
     - ``make powerup``: the power-up bench from all ones and 200 random
       register states, resets released after 5.0 to 6.0 ns; the STATUS
       read after every bench run's power-up
     - ``powerup: 14 of 201 starts failed``, for example ``read 00001c32 at
       rclk edge 26 after the release, expected 00000030``
   * - R10-4, shift mode held ``scan_en`` at 1 on the port
     - ``make test-check-constraints`` and the constraint check of
       ``make ci-flow``
     - ``shift mode must time the SI pins of 11530 registers, 8479 of them
       unconstrained``

The RTL changes were also run outside the bench. For R10-2 a trial build of
the bench drove the refused packet's abort as a retry, a
``SET_INBOUND_ACKID``, a destination drop, an error symbol and a link drop:
before the change 25, 20, 28 and 16 of 266 lengths and alignments failed for
the first four, after it none; the error symbol and the link drop did not
reach the fault. For R10-3 a trial bench of the whole block from random
states failed in 129 of 300 power-ups before the change and in none of 2,300
after it. Neither trial is in the repository, and the retry,
``SET_INBOUND_ACKID`` and destination-drop variants of R10-2 have no bench
case.

For R10-4, sign-off's own timer had timed the scan inputs behind the gates
with the old constraints as well (11,530 of them, with the shift slacks of
the new constraints); what its shift mode lost were the memories' pins (0
hold checks at FF, 3,339 now) and 90 of the 100 clock-gate checks. OpenSTA
lost the scan inputs too, and so did the CI check.

Trial layouts
-------------

Two trial layouts of the new RTL ran in a clone of its own before the
release commit, with the flow of release 1.5:

.. list-table::
   :header-rows: 1

   * - Trial
     - Last setup repair's margin
     - Flow's setup at SS
     - Sign-off's setup at SS
     - Hold at FF
   * - CRC-5 and queue bank changes
     - 15 ps
     - +15.7 ps
     - not run
     - +11.0 ps
   * - all three RTL changes
     - 25 ps
     - +22.0 ps
     - +23.5 ps
     - +10.9 ps

The worst path of the first trial runs from the CRC-16 register
(``u_rx.u_packet.crc_q[15]``) to the not-accepted event, the one-cycle path
that the architecture fixes. The repair stops at its margin, and on release
1.5 sign-off read 2 to 3 ps below the flow, so a layout that the flow left
at 15.7 ps would have met the release's 15 ps bar with no room. The last
repair of the finishing stage now aims at 25 ps. On the second trial
sign-off's gate-level runs (24 of 24), crossings (14 of 14) and equivalence
passed.

On release 1.5's layout the new shift-hold stage found shift hold at
+11.2 ps with no miss and added no buffer; at a margin of 15 ps on a copy it
repaired 261 ends with 264 buffers and left functional setup at +14.8 ps,
and with its threshold raised to 12 ps it failed, as it must.

How the release ran
-------------------

1. A clone of commit ``2e872fa`` with a new, empty build folder ran
   ``make signoff SIGNOFF_ARGS=--record NUM_THREADS=8`` (19 minutes): the
   flow to GDS, the project's checks of the final layout, ``make
   unit-slack``, the scan shift simulation, the check of unknown outputs,
   ``make powerup`` and the sign-off command, which wrote the rows of
   ``srio_port`` in ``runs/signoff.csv``. The clone stood where sign-off
   finds no lock, so its lock check was not applicable in this run.
2. On the same build: ``signoff run signoff/srio_port.toml --release`` with
   its own output folder, with the lock in place; alongside it
   ``make image``, ``make views``, ``make test-views``,
   ``make power-idle``, ``make test-power-idle``, ``make clock-table``,
   ``make trunk-table`` and ``make clock-image``.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srio_port.toml --record --out build/signoff/srio_port
   PASS  placement, size, structure, grid, design, equiv, macros, lvs,
         crossings, coverage, electrical, parasitics, slack, corners,
         bench, rtl, power, routing, gatesim, ir, drc, mutants,
         constrained, clocks, exceptions, sdc, goals
   N/A   lock         (no lock beside the clone, so nothing was compared)
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_port: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record

   figures: power_mw=60.276 setup_slack_ns=0.023469 hold_slack_ns=0.006263
            cell_area_um2=9143.9 synth_cells=47181 wire_length_um=3.901e+05
   slack:   setup func SS +23.5 ps, shift SS +312.1 ps; hold func FF
            +10.9 ps (u_tx.u_sender.buffer_tag_q[5][9] to [7][11]/SI),
            shift FF +6.3 ps (scan_en to u_tx.u_replay.u_replay1.u_macro/ce_in)
   mutants: all 29 of 30 (1 set aside), control 20 of 20; 26 of 30 and 20
            of 20 on the design's own bench
   coverage: lines 99.6%, branches 99.1%
   ir:      VDD 1.05%, VSS 1.07% (7.5 mV at u_ofifo.u_bank_low.u_macro)

The worst hold of all is now a shift path: ``scan_en`` into a replay
memory's enable, which the new shift constraints time with an input delay
of zero at the clock's mean arrival. It keeps +6.3 ps at FF, above the
release's 5 ps. The flow's shift-hold stage reads it at +10.4 ps on its own
extraction and timer, so it repaired nothing.

The release bars on the same build, with the lock in place:

.. code-block:: text

   signoff run signoff/srio_port.toml --release --out build/signoff/release
   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 8, 16, 26, 28 (all)
   PASS  record       27 of 27 items passed
   SIGNOFF PASS srio_port: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its figures equal those of the record run. It took 15 minutes, with the
views, the idle run and the trunk plan's tables alongside. A release run
counts the design's own bench alone for coverage and mutants, so the gate
mutants 16, 26 and 28, which only the extra bench's clock checks catch,
survive there (26 of 30 and 20 of 20, against bars of 26 and 14; design
review R9-14). Mutant 8 (``avail_two`` in ``srio_iq_control``) survives in
both runs, as mutant 7 did in r011 (R9-16).

Alongside: ``make views`` wrote every view and read each back,
``make test-views`` saw each read-back fail on its bad input, the bad copy
of the shift SDC with the case on the port among them, and the idle link
drew 36.23 mW over 4,000 ns (``make power-idle``; 8.23 mW from the timer,
28.0 mW fixed memory power), with ``make test-power-idle`` failing on each
bad input.

The project's checks of the final layout (``make check-final``):

.. code-block:: text

   PASS lclk/insertion       281.5 ps latest, target 350 ps (9900 flops, mean 251.4 ps)
   PASS lclk/skew            19.5 ps, target 80 ps (earliest 241.7, latest 261.2 ps)
   PASS fclk/insertion       152.7 ps latest, target 350 ps (1317 flops, mean 140.4 ps)
   PASS fclk/skew            2.7 ps, target 80 ps (earliest 139.0, latest 141.7 ps)
   PASS gating/share         85.8% of 9900 lclk flops behind 5 regional gates, target 70% behind at most 6
   PASS gating/enable        u_gate_queue.u_icg/ENA setup slack 26.1 ps (the least of the regional gates)
   PASS gating/enable        u_iq.u_bank3.u_sram_low.u_gate.u_icg/ENA setup slack 151.2 ps (the least of the memory gates)
   PASS vt/slvt_share        1.8% SLVT (1110 of 62845 cells), target at most 25%
   PASS utilization          57.5% over the L (cells 9216 um2, macros 9363 um2, L 32338 um2), range 50 to 65%
   PASS leakage: 0.4123 mW at SS, at most 0.5140 mW
   PASS unit slack: 38 control registers without a metal fix after the swap, each without one before it (39)

Each check failed on its bad input in ``make test-final-checks`` and
``make test-unit-slack``. The scan shift simulation passed through 12
chains and 11,543 flops, the check of unknown outputs after reset passed on
the RTL (11,734 samples), and ``make powerup`` passed 201 of 201 starts.

The flow's own figures: the finishing stage's last repair left +22.0 ps of
setup at SS, the flavour swap changed 49,074 cells, and the shift-hold
stage read shift hold +10.4 ps, functional setup +22.0 ps and functional
hold +10.9 ps with no buffer added. The spares are 203 groups (4,060 cells)
and the decaps 4,553 cells (706.5 um\ :sup:`2`).

After the documents had landed, ``.ci/run`` ran alone in a fresh clone of
commit ``6aec580`` with an empty HOME and passed in 479 s (8.0 minutes),
``make powerup`` and ``make test-check-constraints`` included.

Release 1.5 against 1.6
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r011)
     - Release 1.6 (r012)
   * - setup at SS, worst
     - +19.5 ps
     - +23.5 ps
   * - hold at FF, worst
     - +11.3 ps (shift mode timed no memory pin)
     - +6.3 ps (shift, ``scan_en`` to a memory enable); +10.9 ps in func
   * - power on the workload
     - 60.524 mW
     - 60.276 mW
   * - leakage at SS
     - 0.437 mW
     - 0.412 mW
   * - synthesized cells, cell area
     - 47,052, 9,151.6 um\ :sup:`2`
     - 47,181, 9,143.9 um\ :sup:`2`
   * - lclk insertion, skew
     - 292.9 ps, 18.5 ps
     - 281.5 ps, 19.5 ps
   * - control registers below 35 ps, before and after the swap
     - 73, 71
     - 39, 38
   * - timed endpoints, exceptions
     - 47,920, 21
     - 49,217, 22

After the release, and what was not run
---------------------------------------

``make model`` did not run for this release: no rule of the link protocol
changed. ``make power-table`` ran on release 1.6 alone, since release 1.5's
build was not at hand on this machine: the memories' clock pins draw 9.14 mW
(6.69 mW on lclk, 2.46 mW on fclk), and ``make test-power-table`` failed on
its bad input, as it must.

After the release run the drc check ran alone with two more seeds, side by
side on the same build (``--only drc --seed 61`` and ``--seed 62``, 9
minutes): both passed, with 57,423 and 54,590 markers in the rules that
stock blocks break too, which are not judged.

The page figures that changed without an RTL change (the edge convention at
the PCS, the send-to-start-of-packet figure, the stomp boundary, the
timeout's link-request and the room release) were read from the bench's runs
with a monitor outside the repository, on release 1.5's RTL; no bench case
checks them.
