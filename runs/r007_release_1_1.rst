r007: release 1.1
=================

Release 1.1 grants four fabric credits per priority instead of two. It was
built as an ECO on the routed database of release 1.0 and signed off with its
own configuration, ``signoff/srio_port-credits.toml``. This record holds the
release run from a clean checkout, the figures of both releases, and the
attempts that came before it.

How it ran
----------

1. A clone of commit ``96f85d7`` with a new, empty build folder ran
   ``make gds`` at four threads: release 1.0 from the frozen sources.
2. The clone was brought to ``4cccf22`` and ran ``make signoff``. Make
   rebuilt nothing of release 1.0, built the ECO (patched sources, their
   synthesis, the patch, ``flow/eco.tcl`` on ``build/layout/final.odb``, the
   GDS), ran the project's checks of release 1.0 and the sign-off command on
   ``signoff/srio_port.toml``, which compared its figures with
   ``runs/signoff.csv``.
3. The clone was brought to ``9619c3c`` (three fixes of the ECO script, below)
   and ran ``make signoff-credits SIGNOFF_ARGS=--record``. Make rebuilt the
   patch and the ECO layout, ran the project's checks of the ECO layout, the
   check that the frozen exceptions match the patch, the scan shift
   simulation of the ECO netlist, the check of unknown outputs on the patched
   RTL, and the sign-off command, which wrote the rows of
   ``srio_port-credits`` into ``runs/signoff.csv``.
4. On the same build: ``make eco-image``.

Sign-off
--------

Release 1.0, step 2:

.. code-block:: text

   signoff run signoff/srio_port.toml --out build/signoff/srio_port
   PASS  lock, size, structure, placement, design, equiv, bench, grid,
         coverage, macros, crossings, lvs, rtl, parasitics, electrical,
         corners, slack, routing, gatesim, power, drc, ir, mutants, clocks,
         constrained, exceptions, sdc, goals
   PASS  record       18 of 18 items passed
   SIGNOFF PASS srio_port: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its figures equal those of r006: setup +32.4 ps, hold +9.8 ps, 46,968
synthesized cells, 85.7 mW.

Release 1.1, step 3:

.. code-block:: text

   signoff run signoff/srio_port-credits.toml --record --out build/signoff/srio_port-credits
   PASS  lock, size, placement, structure, grid, macros, bench, crossings,
         design, coverage, frozen, equiv, lvs, rtl, parasitics, electrical,
         slack, corners, routing, gatesim, power, drc, ir, mutants, clocks,
         constrained, exceptions, sdc, goals
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_port-credits: 29 passed; not applicable: antenna,
         rebuilt, levels, faults, record

   figures: bench_tx_short8_one_priority_per_kcycle=250
            bench_tx_short64_one_priority_per_kcycle=111
            bench_credit_round_trip_cycles=15 synth_cells=47514
            cell_area_um2=8589.6 wire_length_um=3.8023e+05 power_mw=84.775
            setup_slack_ns=0.032249 hold_slack_ns=0.009814

The ECO
-------

``make eco-patch`` compared the released netlist with the synthesis of the
patched RTL. 41 register inputs differ, 40 in the assembler and one in the
ring node (bit 0 of the read data, the ``ID`` value); seven of them only a
proof found, since random values rarely meet the conditions (an address
match of 14 bits, a credit total of exactly 16). The patch copies 164 gates,
reuses 94 released nets, moves 41 pins, adds five flops
(``credit_q[0..3][2]``, ``reserved_total_q[4]``) and removes 89 released gates
that it leaves without a load. It took 58 s; its self-check on fresh values
passed, and equivalence proved the patched released netlist equal to the
patched RTL before any layout step (``make eco-equiv-patch``).

.. code-block:: text

   eco: patch of 164 cells, 5 registers, 178 nets, 41 moved pins, 89 removed cells
   eco: 1 inputs of new cells moved behind their port's buffer
   eco: 169 cells added, 89 removed, 93 emptied nets deleted
   eco: new cells placed at most 2.47 um from their targets
   eco: routed repair added 0 cells
   eco: extracted repair added 0 cells
   eco: 0 design rule markers, 0 antenna violations
   eco: 58788 cells of the start kept, 169 added

The sign-off command's ``frozen`` check against the released DEF:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           pass pins, pin_order, outline, placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 89 changes
   figures: cells_added=169 cells_removed=89 cells_resized=0 cells_moved=0
            nets_rerouted=400

Each new flop shifts right after the flop of the same vector's next lower
bit, so chains 5 and 6 grew from 1,235 to 1,237 flops, and the scan shift
simulation passed through all 12 chains (11,526 flops). The new flops hang on
the clock leaf of that same flop, inside the assembler's gated region, and
insertion and skew did not move. The picture marks the added cells, labelled
by module:

.. image:: ../doc/images/eco_credits_layout.png
   :width: 600

Attempts before the release run
-------------------------------

- The method first planned, random values alone, gave a wrong patch: it
  missed seven register inputs, among them the ``ID`` bit, and the self-check
  failed on two. The generator now proves the points that the changed
  modules reach. Proving every point of the block did not end within 15
  minutes (the receive CRC logic), so the proof is kept to the instances
  that the RTL patch changes (``scripts/eco_scope.py``); the rest rests on
  simulation, and the sign-off equivalence checks prove the whole result.
- The first ECO layouts repaired hold with the release's margin of 10 ps.
  The router's repair then padded 725 endpoints that met hold narrowly, all
  away from the change. The ECO repairs hold misses only (margin just under
  zero).
- A repair of setup without ``-few_cells`` resized 58 released cells, among
  them cells on paths that met, and moved seven, which the ``frozen`` check
  failed (``placement: 7 changes``). With ``-few_cells`` the database's
  don't-touch flags hold and no released cell moves.
- The first release attempt at ``8605e11`` failed ``electrical``:
  ``port_buffers: 1 ports meet logic with no buffer or pad between:
  ring_in_data[0]``. The patch comes from a synthesis without port buffers,
  and its copied decode gate read the port's own net. The ECO script now
  connects such inputs behind the port's buffer, as the released cells are.
  The attempt was stopped after ``electrical`` failed; its other checks up to
  then had passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r007, as r006)
     - Release 1.1 (r007)
   * - verdict
     - SIGNOFF PASS, 29 checks with the record
     - SIGNOFF PASS, 29 checks
   * - 8-byte packets of one priority, per 1,000 lclk cycles
     - 125
     - 250 (goal at least 237)
   * - 64-byte packets of one priority, per 1,000 lclk cycles
     - 80
     - 111 (goal at least 105)
   * - four priorities mixed, 8 and 64 bytes
     - 250, 111
     - 250, 111
   * - credit round trip inside the block, worst phase
     - 15 lclk cycles
     - 15 lclk cycles
   * - worst setup slack (func, SS)
     - +32.4 ps
     - +32.2 ps
   * - worst hold slack (FF)
     - +9.8 ps
     - +9.8 ps
   * - lclk insertion (latest late) and skew
     - 292.3 ps, 23.1 ps
     - 292.3 ps, 23.1 ps
   * - fclk insertion and skew
     - 149.9 ps, 3.9 ps
     - 149.9 ps, 3.9 ps
   * - worst gate enable setup
     - +52.4 ps (window gate)
     - +52.4 ps (window gate)
   * - static IR drop, VDD / VSS (estimate)
     - 2.22% / 2.26%
     - 2.29% / 2.33%
   * - power (estimate)
     - 85.7 mW
     - 84.8 mW
   * - synthesized cells, cells in the final layout
     - 46,968, 56,402
     - 47,514, 56,482
   * - lclk flops, behind the five gates
     - 9,880, 85.9%
     - 9,885, 85.9%
   * - SLVT share
     - 2.9%
     - 2.9%
   * - cell area
     - 8,580 um\ :sup:`2`
     - 8,590 um\ :sup:`2`
   * - wire length
     - 379,532 um
     - 380,230 um
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.1%

The synthesized count of release 1.1 is that of the patched RTL's own
synthesis, which sign-off's equivalence compares with; the layout holds the
released netlist with the patch (80 cells more, net). IR drop rose by 0.07
points and power fell by 0.9 mW. Both come from the activity of the
``workload`` run, which the credits change; the causes were not analyzed
further. Both rest on typical-only memory models and are estimates.

Worst paths
-----------

The worst path of each clock group, from the sign-off command's timing
reports of mode ``func`` on release 1.1. Only the worst lclk setup path
changed: it now runs through the new credit logic.

.. list-table::
   :header-rows: 1

   * - Check
     - Clock
     - Slack
     - Start point, end point
   * - setup, SS
     - lclk
     - +32.2 ps
     - ``u_tx.u_assembler.credit_q[3][0]`` to ``u_tx.u_assembler.credit_q[1][2]``
   * - setup, SS
     - fclk
     - +105.9 ps
     - ``s_axis_tvalid`` to ``u_axis_in.credit_q[3]``
   * - setup, SS
     - rclk
     - +2,030.3 ps
     - ``ring_in_addr[12]`` to ``u_ring.out_data_q[19]``
   * - setup, SS
     - crossings (maximum delay)
     - +410.5 ps
     - ``u_ofifo.side_q[2][8]`` to ``u_ofifo.issue_in_packet_q``
   * - hold, FF
     - lclk
     - +11.4 ps
     - ``u_iq.u_control.desc_wr_q[3][0]`` to ``u_iq.u_control.desc_fetch_q[3][1]``
   * - hold, FF
     - fclk
     - +9.8 ps
     - ``u_ofifo.stage_data_q[58]`` to ``u_ofifo.stage_data_q[47]``
   * - hold, FF
     - rclk
     - +12.9 ps
     - ``u_cfg.config_transfer_q[37]`` to ``u_cfg.config_transfer_q[36]``

Release 1.0's worst lclk setup path was the inbound queue's descriptor fetch
(+32.4 ps); it is unchanged. The ECO's own closure margins, setup no worse
than +15 ps and hold no worse than +5 ps, hold with +32.2 ps and +9.8 ps.

Release review items
--------------------

The drc check ran alone on the ECO layout three more times, each with a seed
of its own and its own output folder, side by side (about an hour each, at
two cores each, beside the release run). They read the ECO layout of commit
``f495c37`` in the working build. The release layout differs from it only by
the escaped names of the five new flops and by the wires of one gate input
that the last fix moved behind ``ring_in_data[0]``'s buffer; the release
run's own drc check read the release layout.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows of 10 um
     - Markers judged
     - Markers of stock rules (not judged)
   * - 11
     - 85 of 425
     - 0
     - 47,961
   * - 12
     - 85 of 425
     - 0
     - 48,323
   * - 13
     - 85 of 425
     - 0
     - 50,777

The reports name no window, so how many distinct windows the three draws
and the release run's own draw covered together is not known; at most 340
of the 425, if no two draws met.

The plan's table of trunk routes was read on the ECO layout by
``make trunk-table``. The ECO left the trunks as release 1.0 routed them; the
taps of the receive, queue and window branches stand 10 to 20 um from where
the table read on r004 had them.

``make test-scan-sim`` ran on the ECO netlist, and ``make eco-views`` and
``make eco-test-views`` on the ECO layout of the working build at commit
``9619c3c``, whose DEF is identical to the release run's (the same MD5, as
are the patches and the release 1.0 DEFs of the two builds):

.. code-block:: text

   views: every view of build/eco_credits/views written and read back
   test-views: every read-back fails on its bad input
   test-scan-sim: the trace fails on swapped.v, as it must
   test-scan-sim: the simulation fails on swapped.v, as it must
   test-scan-sim: the simulation fails on cut.v, as it must

What failed or was not run
--------------------------

- The first release attempt (commit ``8605e11``) failed ``electrical`` and
  was stopped; the fix and the second attempt are above.
- ``signoff run signoff/srio_port-credits.toml --release`` was started on the
  same build after the record run and was still running when this record
  first landed. Its result is in the section Release bars below.
- The hand-off views of release 1.1 were written and read back in the
  working build, whose layout is identical to the release run's; they were
  not written again in the release clone.
- ``make model`` was not part of the run; its last run (30 runs as expected,
  9 min 31 s) is in ``model/README.rst``.
- CI passed on commit ``8605e11`` in a fresh clone with an empty HOME, in
  22 minutes while two sign-off runs and three drc runs shared the machine;
  the later commits change only the ECO script, the picture script and
  documents, which CI does not run.
- The DRC draws of the release review read an ECO layout one fix older than
  the release layout (above).

Release bars
------------

The release run of release 1.1 ran again on 2026-12-21, in a new clone of the
1.1 release commit ``fe2105b`` with a new, empty build folder, at four
threads, with nothing else of the project's own on the build:

1. ``make signoff`` rebuilt release 1.0 and gave SIGNOFF PASS, 29 checks,
   with its record (18 of 18 figures within 2% of ``runs/signoff.csv``).
2. ``make signoff-credits`` built the ECO and gave SIGNOFF PASS for
   ``signoff/srio_port-credits.toml``, 30 checks with its record.
3. On the same build, the release bars:

.. code-block:: text

   signoff run signoff/srio_port-credits.toml --release --out build/signoff/release_credits
   PASS  lock, size, placement, structure, design, bench, grid, macros,
         crossings, coverage, frozen, equiv, lvs, rtl, parasitics,
         electrical, slack, corners, routing, gatesim, power, drc, mutants,
         ir, exceptions, constrained, clocks, sdc, goals
   PASS  record       23 of 23 items passed
   SIGNOFF PASS srio_port-credits: 30 passed; not applicable: antenna,
         rebuilt, levels, faults

   figures: bench_tx_short8_one_priority_per_kcycle=250
            bench_tx_short64_one_priority_per_kcycle=111 synth_cells=47514
            cell_area_um2=8589.6 wire_length_um=3.8023e+05 power_mw=84.775
            setup_slack_ns=0.032249 hold_slack_ns=0.009814

The figures equal those recorded above to the last digit. The three runs
took 51, 36 and 54 minutes on a machine shared with the implementation of
release 1.2. Nothing failed, so no follow-up commit on release 1.1 was
needed.

