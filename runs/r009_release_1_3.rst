r009: release 1.3
=================

Release 1.3 is a metal-only ECO on release 1.2's routed database. It
corrects the faults R7-1 to R7-5 of the design review's seventh table with
18 of release 1.2's spare gates, and keeps every base layer: no cell was
added, removed, moved or resized. This record holds the faults as seen on
release 1.2, the model's counterexample, the fixes as built, the release run
from a clean checkout, release 1.3 against release 1.2, and what failed or
was not run.

How it ran
----------

1. A clone of commit ``16bcd54`` with a new, empty build folder ran
   ``make signoff`` at four threads: release 1.2 rebuilt to GDS, the
   project's checks of the final layout, the scan shift simulation, the
   check of unknown outputs and the sign-off command of
   ``signoff/srio_port.toml`` (48 minutes from an empty build). The clone
   had no lock folder beside it, so its ``lock`` check said not applicable;
   ``signoff run signoff/srio_port.toml --only lock`` then passed on the same
   build once the lock was beside it (2 of 2 items).
2. The clone was brought to ``6de692e``, whose two commits after
   ``16bcd54`` change only the ECO's bench patch and documents, and ran
   ``make signoff-eco ECO=errata SIGNOFF_ARGS=--record``. Make rebuilt
   nothing of release 1.2. The metal-only stage ran on
   ``build/layout/final.odb``, and the project's checks of the ECO layout and
   the spare report with its test passed, but the check of unknown outputs
   stopped: from an empty build nothing had made the patched sources, since a
   spares patch needs neither them nor their synthesis for its layout. Commit
   ``da9dbc2`` makes ``signoff-eco`` build both first; the clone was brought
   to it and ran the same command again, which reused the ECO layout.
3. On the same build, after CI had run alone (below):
   ``signoff run signoff/srio_port-errata.toml --release``, with its own
   output folder (40 minutes).
4. On the same build: ``make eco-image ECO=errata`` (alongside step 3),
   ``make eco-views ECO=errata`` and ``make eco-test-views ECO=errata``
   (alongside step 3), then ``make eco-spare-proof ECO=errata`` and the drc
   check alone with two more seeds, side by side.
5. Commit ``2c1ec2e`` then added R7-7's bench case to the bench patch (below).
   The clone was brought to it, ``make eco-sources ECO=errata`` applied the
   patches again (make rebuilt neither the ECO synthesis nor any layout,
   whose inputs had not changed), and
   ``signoff run signoff/srio_port-errata.toml --release`` ran again, with
   its own output folder. This is the release run of release 1.3.

The final DEF of release 1.2 in the clean build has the SHA-256 of r008's
(``ff55335b...``), and its sign-off figures equal r008's, so release 1.3
starts from the database that release 1.2 signed off.

Faults on release 1.2
---------------------

The bench of release 1.3 (``eco/errata/tb.patch``) was built with release
1.2's RTL and ran the sign-off's twelve runs; ``lreset`` ran again with no
error limit, since its first 20 errors came before the later cases. These
are the first failing lines of each finding (Verilator 5.046 at ``-O0``):

.. code-block:: text

   R7-1, lreset
   ERROR at 15757.5 ns: R7-1 link down with packet-accepted 5 and 6 lost: packet with ackID 5 reached the partner's fabric 2 times, last with ackID 7
   ERROR at 15757.5 ns: R7-1 link down with packet-accepted 5 and 6 lost: packet with ackID 6 reached the partner's fabric 2 times, last with ackID 8
   ERROR at 15757.5 ns: R7-1 link down with packet-accepted 5 and 6 lost: 3 packets sent after the link came back, expected packet 7 alone
   ERROR at 17087.5 ns: LP-18 link down again before the link-response of initialization: packet with ackID 13 reached the partner's fabric 2 times, last with ackID 15
   FIGURE link_drop_delivered_twice 8
   FIGURE link_drop_lost 0

   R7-2, errors
   ERROR at 1567.6 ns: partner cycle 1960: packet-not-accepted cause 5 for ackID 8, expected 2
   ERROR at 1637.2 ns: partner cycle 2047: packet-not-accepted cause 6 for ackID 10, expected 5
   ERROR at 9238.8 ns: partner cycle 11549: packet-not-accepted cause 2, expected 31

   R7-3, lreset
   ERROR at 18794.8 ns: R7-3 partner quiet for 300 cycles: the block initialized after 8 status symbols since the partner's first error-free status, expected at least 15

   R7-4, ring
   ERROR at 118242.5 ns: R7-4: packet ending in slot 0 in the cycle in which SET_INBOUND_ACKID took effect was accepted
   ERROR at 121242.5 ns: R7-4: packet ending in slot 1 in the cycle in which SET_INBOUND_ACKID took effect was accepted

   R7-5, timeout
   ERROR at 15157.5 ns: R7-5 two link-responses lost: TX_ERRORS up by 1 for a packet timeout and two link-request timeouts, expected 3

   ID, ring and rreset
   ERROR at 332.5 ns: ring read of 5200 returned 53520004, expected 53520005

``workload``, ``latency``, ``retry``, ``admission``, ``freset`` and both
``random`` runs passed on release 1.2's RTL. Of the eight packets delivered
twice, four come from the link drop with acknowledgements held, two from
the R7-1 case and two from LP-18; the drop in mid-traffic, with no
acknowledgement on the line, delivered none twice.

The link-protocol model
-----------------------

``make model`` ran in the working tree, whose model files are those of the
release commit, from an empty build folder of its own while step 2 ran:
32 runs as expected in 241 s on four threads (249 s of wall time with the
verifier's installation). ``link_initial_renumbers``, the message-level model
with release 1.2's rule, fails as expected (``packet delivered out of order,
twice or after a loss``) in 14 steps:

.. code-block:: text

   grant credit, admit packet, start packet, end packet,
   receiver takes a symbol (the packet is accepted),
   link drops (its packet-accepted is lost),
   link-request at initialization, receiver takes a symbol,
   sender takes a symbol (the link-response renumbers the packet as unsent),
   start packet, end packet, receiver initialized,
   processor takes a request (the packet reaches the fabric a second time)

The bench's R7-1 case plays the same sequence with three packets, as the
finding states it, and LP-18 adds a second drop before the link-response.
``window_initial_renumbers``, the cycle-level model with release 1.2's rule,
fails as expected (``packet made unsent after the partner accepted it``).
With release 1.3's rule, ``link_protocol`` passes with up to two link
drops (149,084 states) and ``link_protocol_wide`` with one (855,240
states), and at cycle level ``window_pipeline_progress`` passes with one
drop (182,712 states); ``window_pipeline`` itself runs without drops.

The fixes as built
------------------

The metal-only stage (``flow/eco_spares.tcl``) assigned each gate of
``eco/errata/spares.tcl`` to the nearest free spare of its kind, cut the
used inputs from their tie nets, connected the design's nets, moved the 18
input pins of released cells and routed the 50 changed nets. It ran in the
clean build in 30 s at four threads, and the GDS in 21 s more:

.. code-block:: text

   eco spares: 18 spares connected, 18 pins moved, 50 nets changed
   eco spares: 369948 cells, every one with its master, place and orientation of the start
   eco spares: 0 design rule markers, 0 antenna violations
   eco spares: final layout, slow setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 34.2 ps, TNS 0.0 ps
   eco spares: final layout, fast setup WNS 259.9 ps, TNS 0.0 ps, hold WNS 11.1 ps, TNS 0.0 ps

Its worst setup slack before and after is that of the flow's own
extraction of the whole block (+14.4 ps in both), whose worst path the ECO
does not touch. Per fix, from the same log, the worst setup slack at SS
through the changed pins on release 1.2's extraction and after the ECO with
its nets extracted, and the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Finding
     - Spares (group)
     - Farthest pin (um)
     - Plan's estimate after (ps)
     - Before, after (ps)
   * - R7-1
     - ``OR2x2`` (g046)
     - 11.1
     - 339
     - 389.3, 343.1
   * - R7-2
     - 11 gates: ``INVx1`` (g159, g164), ``OR2x2``, ``AND2x2``,
       ``NAND2x1``, two ``AO21x1`` (g164), ``AND2x2``, ``NOR2x1`` (g159),
       ``AND2x2``, ``AO21x1`` (g002)
     - 16.1
     - 166
     - 243.0, 164.2
   * - R7-3
     - ``AO32x1`` (g157)
     - 6.7
     - 404
     - 460.6, 409.2
   * - R7-4
     - ``AND2x2`` (g155)
     - 11.3
     - 38
     - 81.1, 38.7
   * - R7-5
     - ``NOR2x1`` (g045), ``AO32x1`` (g046)
     - 53.2
     - 188
     - 239.0, 187.5
   * - ``ID``
     - ``NOR2x1``, ``OR2x2`` (g161)
     - 46.9
     - 1,928
     - 1,986.4, 1,974.6

The hold slack through the changed pins was 47.1 ps or more after the ECO.
R7-4 is the one fix near the margin; it is the third mapping tried (plan,
"Release 1.3: a metal-only ECO"). No spare flop was used, so no clock leaf
and no scan chain changed. The spare report on the ECO layout names the
groups used and still fails on a cut tie:

.. code-block:: text

   PASS used/list                          18 spares listed as used, 0 breaches
   PASS used/outputs                       18 used spares, 0 with no load
   PASS used/inputs                        43 inputs of used spares, 0 floating
   PASS spare report: 190 complete groups, every design cell within reach, every unused spare input tied, 18 spares used in spare_g002, spare_g045, spare_g046, spare_g155, spare_g157, spare_g159, spare_g161, spare_g164
   test-spare-report: spare_report fails on input_cut.def, as it must
   test-spare-report: spare_report fails on output_unloaded.def, as it must

Sign-off
--------

The record run of step 2, on the ECO layout:

.. code-block:: text

   signoff run signoff/srio_port-errata.toml --record --out build/signoff/srio_port-errata
   PASS  lock, size, placement, structure, grid, macros, design, bench,
         coverage, crossings, equiv, frozen, lvs, parasitics, electrical,
         slack, corners, routing, rtl, gatesim, power, drc, mutants, ir,
         constrained, clocks, exceptions, sdc, goals
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_port-errata: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

   figures: bench_tx_short8_one_priority_per_kcycle=250
            bench_tx_short64_one_priority_per_kcycle=111
            bench_link_drop_delivered_twice=0 bench_link_drop_lost=0
            synth_cells=47225 cell_area_um2=8996.4 wire_length_um=3.8354e+05
            power_mw=84.567 setup_slack_ns=0.023481 hold_slack_ns=0.010514

The release bars on the same build (step 3):

.. code-block:: text

   signoff run signoff/srio_port-errata.toml --release --out build/signoff/errata_release
   PASS  lock, size, placement, structure, design, bench, grid, macros,
         crossings, coverage, equiv, frozen, lvs, electrical, parasitics,
         slack, corners, rtl, routing, gatesim, power, drc, mutants, ir,
         constrained, clocks, exceptions, sdc, goals
   PASS  record       25 of 25 items passed
   SIGNOFF PASS srio_port-errata: 30 passed; not applicable: antenna,
         rebuilt, levels, faults

Its figures equal those of the record run. The release run of step 5, on
commit ``2c1ec2e`` with R7-7's bench case, on the same build:

.. code-block:: text

   signoff run signoff/srio_port-errata.toml --release --out build/signoff/errata_release2
   PASS  lock, size, placement, structure, design, grid, bench, macros,
         coverage, crossings, frozen, equiv, lvs, electrical, parasitics,
         slack, corners, routing, rtl, power, gatesim, ir, drc, mutants,
         exceptions, constrained, clocks, sdc, goals
   PASS  record       25 of 25 items passed
   SIGNOFF PASS srio_port-errata: 30 passed; not applicable: antenna,
         rebuilt, levels, faults

Its figures, coverage (99.6% of lines, 99.0% of branches) and mutant
survivors (7, 15, 25 and 28 of all, 93 of control) equal those of the
record run.

The ``frozen`` check compared the ECO layout with release 1.2's final DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         base_layers 0 changes, placement 0 changes, pins 0 changes,
         pin_order 0 changes, outline 0 changes, clock_tree 0 changes
         figures: cells_added=0 cells_removed=0 cells_resized=0
                  cells_moved=0 nets_rerouted=52

and ``goals`` passed its twelve items, among them ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 (at most 0),
the one-priority rates at 250 and 111 (at least 237 and 105), and
``bench_link_drop_delivered_twice`` and ``bench_link_drop_lost`` at 0 (at
most 0). Sign-off counts 52 rerouted nets where the stage counted 50 changed
ones. A comparison of the two DEFs' net sections finds 52 nets that differ:
the 18 new nets of the spares' outputs, 22 nets of the design that gained or
lost a pin, and 12 spare tie nets that lost the inputs now in use; which two
of them the stage left out of its count was not traced. The
synthesized count (47,225) is that of the patched RTL, which sign-off proves
equal to the layout's netlist; the layout keeps release 1.2's 61,296 cells.

Release 1.2 and release 1.3
---------------------------

Release 1.2's column is r008's, which the clean build of step 1 repeated to
the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r008)
     - Release 1.3 (r009)
   * - verdict
     - SIGNOFF PASS, 28 checks with the record written
     - SIGNOFF PASS, 29 checks with the record written
   * - cells added, removed, moved, resized
     - (new base layers)
     - 0, 0, 0, 0; 18 spares connected, 52 nets rerouted
   * - link drop: packets delivered twice, lost (bench ``lreset``)
     - 8, 0 (release 1.3's bench on release 1.2's RTL)
     - 0, 0
   * - 8-byte and 64-byte packets of one priority, per 1,000 lclk cycles
     - 250, 111
     - 250, 111
   * - worst setup slack (func, SS)
     - +23.4 ps
     - +23.5 ps
   * - worst hold slack (FF)
     - +12.1 ps
     - +10.5 ps
   * - lclk insertion (latest late) and skew
     - 279.7 ps, 26.6 ps
     - 279.7 ps, 26.6 ps
   * - fclk insertion and skew
     - 148.4 ps, 4.1 ps
     - 148.4 ps, 4.1 ps
   * - worst gate enable setup
     - +45.5 ps (window gate)
     - +45.5 ps (window gate)
   * - cell area (sign-off), cells in the layout
     - 8,996 um\ :sup:`2`, 61,296
     - 8,996 um\ :sup:`2`, 61,296
   * - wire length
     - 383,380 um
     - 383,544 um
   * - power (estimate)
     - 84.6 mW
     - 84.6 mW (84.567 against 84.566)
   * - static IR drop, VDD / VSS (estimate)
     - 2.29% / 2.33%
     - 2.29% / 2.33%
   * - coverage, lines and branches
     - 99.7%, 99.1%
     - 99.6%, 99.0% (on the patched copy)
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20 (survivor 93, below)

Worst paths
-----------

From the sign-off command's timing reports of mode ``func`` on the ECO
layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Clock
     - Slack
     - Start point, end point
   * - setup, SS
     - lclk
     - +23.5 ps
     - ``u_rx.u_packet.crc_q[15]`` to ``u_rx.u_response.entry_q[2][10]``
   * - setup, SS
     - fclk
     - +98.6 ps
     - ``s_axis_tvalid`` to ``u_axis_in.credit_q[2]``
   * - setup, SS
     - rclk
     - +1,986.5 ps
     - ``ring_in_addr[5]`` to ``u_ring.out_data_q[0]``
   * - setup, SS
     - crossings (maximum delay)
     - +431.6 ps
     - ``u_ofifo.side_q[2][8]`` to ``u_ofifo.issue_in_packet_q``
   * - hold, FF
     - lclk
     - +10.5 ps
     - ``u_rx.u_packet.discard_q`` to ``u_rx.u_packet.icrc_bad_q`` (scan
       input)
   * - hold, FF
     - fclk
     - +12.4 ps
     - ``u_ififo.queue_data_q[1][97]`` to ``u_ififo.queue_data_q[1][115]``
   * - hold, FF
     - rclk
     - +12.5 ps
     - ``u_cfg.command_transfer_q[1]`` to ``u_cfg.command_transfer_q[2]``

The worst setup paths of lclk, fclk and the crossings are release 1.2's. The
rclk path now ends at bit 0 of the read data, through ``ID``'s two spares.
The worst lclk hold path is new: R7-4 moved three loads of ``discard_q``'s
output to the spare ``AND2x2``, so the net that also feeds the next flop's
scan input is lighter and faster. It keeps +10.5 ps against the release
margin of +5 ps. The release margins hold.

The bench on the patched copy
-----------------------------

Besides sign-off's twelve runs, the patched copy's bench ran with Verilator
5.046 at ``-O0`` in scratch folders:

- ``lreset`` at seeds 1 to 12: each passed, each with
  ``link_drop_delivered_twice`` and ``link_drop_lost`` at 0. The credit
  check of R7-17 failed at seed 4 with release 1.3's bench before its fix
  (``after the lclk reset: priority 2 started 5 packets before its credit
  stayed low, expected 4``), and with the fix it fails at seeds 1 to 4 on
  copies of the RTL that grant five or three credits (``priority 3 started
  5 packets`` and ``started 3 packets ... expected 4``).
- Test case LP-18 passes on the patched copy (``2 link-requests and 1
  link-responses on the line since the first drop, ackIDs 11 12 13 at the
  partner's fabric, TX_PACKETS up by 3``) and fails on release 1.2's RTL
  (packets 13 and 14 delivered twice).
- R7-7's case (commit ``2c1ec2e``, inside ``lreset``): the partner is reset
  during a link drop with packets 29, 30 and 31 outstanding, 29 and 30
  accepted and 31 on the line, and its inbound ackID is left at 0. On the
  patched copy, at seeds 1 to 12 and the bench's own seed, it passed with
  the outcome that the interface page states: ``0 packets sent after the
  link came back, ackIDs 29 30 -1 reached the partner's fabric 1 1 0
  times, TX_PACKETS up by 3, TX_ERRORS up by 0``. On release 1.2's RTL it
  fails at seeds 1 to 4: every packet is numbered again from 0 and sent, so
  29 and 30 reach the fabric twice (``packet with ackID 29 reached the
  partner's fabric 2 times, last with ackID 0, expected once``).
- Control mutant 93 (``srio_tx_replay.sv``, line 58, the choice of slot 1's
  write data for a bank held at 1) survived sign-off's mutation run. It
  changes the data of an odd bank only when slot 0 writes an odd address.
  An immediate assertion that slot 0 never does
  (``!(write_phase && wr_valid[0] && wr_addr0[0])``), added to a copy of the
  patched RTL and built with ``--assert``, held over all twelve of
  sign-off's runs, each of which passed; the reversed assertion (slot 0
  never writes an even address) fired in every run. The mutant is therefore
  equivalent under the port's write rule, and no bench check can catch it
  (design review R7-18). Sign-off's bench build has no assertions, so the
  rule itself is checked only by this run. In release 1.2's mutation run
  the mutant was set aside by rule.

CI
--

CI ran alone on the machine, between steps 2 and 3, in a fresh clone of
``da9dbc2`` with an empty HOME (``env -i``, the tool paths only):
``.ci/run`` passed in 870 s (14.5 minutes), against 583 s in r008, within
the 20 minutes that CI is allowed. It now also runs the ECO's ``lock``,
``design`` and ``bench`` on the patched copy (``ci-signoff-eco``; the
sign-off command reported 132 s for them). After step 5 it ran alone again
in a fresh clone of ``2c1ec2e``, the same way, and passed in 884 s (14.7
minutes). Later commits change only documents, which CI does not run.

Views, proof and further drc draws
----------------------------------

On the release build (step 4):

- ``make eco-views ECO=errata`` wrote release 1.3's hand-off views (GDS, LEF,
  Liberty at three corners, each in a session of its own, netlists with and
  without supply, SPEF and the SDC of both modes) into
  ``build/eco_errata/views/``, and each read-back passed: LEF with either
  netlist, the three Liberty models, both SDC files on the hand-off netlist
  and parasitics, and the GDS with its top cell, memories and die.
  ``make eco-test-views ECO=errata`` saw every read-back fail on its bad
  input (a truncated LEF, an unknown cell, a broken Liberty file, an SDC
  that sources a file, a renamed top cell).
- ``make eco-spare-proof ECO=errata`` wrote the spares patch into release
  1.2's final netlist, and the equivalence checker proved it equal to the
  patched RTL's synthesis, with ``scan_en`` held at 0 and the 16 memories
  compared at their pins (``tools/README.rst`` names the tool).
- The scan shift simulation and the check of unknown outputs ran inside
  ``make signoff-eco``: ``PASS scan shift through 12 chains, 11526 flops``
  on the ECO's final netlist, with the chain lengths of release 1.2, and no
  control output unknown after reset on the patched RTL.
- The drc check ran alone on the ECO layout with two more seeds, side by
  side, each drawing 85 of the die's 425 windows: seed 31 and seed 32 both
  passed (``PASS drc 3 of 3 items``), with 54,353 and 52,270 markers of the
  17 stock rules that are not judged. The record and release runs passed the
  default draw. Which windows hold the 50 changed nets was not looked at, so
  these draws show no marker where they fell, not that every changed net
  was checked.

Pictures
--------

``make eco-image ECO=errata`` draws the ECO layout with the used spares
marked (``doc/images/srio_port_eco_errata.png``), and a close-up of the area
that holds them with each labelled by its finding
(``doc/images/srio_port_eco_errata_zoom.png``).

.. image:: ../doc/images/srio_port_eco_errata_zoom.png
   :width: 600

What failed or was not run
--------------------------

- The first ``make signoff-eco`` of step 2 stopped at the check of unknown
  outputs: nothing had made the patched sources in an empty build. Fixed in
  ``da9dbc2``, after which it ran through.
- Step 1's sign-off ran with its ``lock`` not applicable, since the clone had
  no lock folder beside it; the lock then passed alone on the same build.
  Step 1 was not run again whole.
- No bench case sends a stale packet-accepted after a re-initialization
  (R7-11), an out-of-window link-response in a recovery (R7-9), or a packet
  cut by a link drop (R7-10). These findings are page text only.
- The replay buffer's write rule behind survivor 93 is checked by the
  assertion run above only, not by sign-off.
- The bench runs outside sign-off (seeds, mutated credit counts, LP-18 on
  release 1.2, the assertion copies) used ``-O0`` builds of Verilator in
  scratch folders; they are not part of CI. The first such build at the
  default optimization took 29 minutes.
- ``make eco-estimate`` was not run again in the clean build; the plan's
  estimates come from an earlier working build, whose final
  DEF had the same SHA-256.
