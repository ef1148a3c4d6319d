r006: release 1.0
=================

The release run built the block from a clean checkout with an empty build
folder and gave SIGNOFF PASS. It is the run that the README's figures,
the hand-off views, the integration notes and the trunk plan's table come
from.

How it ran
----------

1. A clone of commit ``dac6730`` with a new, empty build folder ran
   ``make gds``: synthesis, floorplan, grid, scan, placement, clock trees,
   routing, finishing and the GDS stream, at four threads.
2. Commits ``89ee65f`` and ``f824e58`` then landed. They change only the
   testbench, the documents and ``signoff/pending``, not the inputs of any
   layout stage. The clone was brought to ``f824e58`` and ran
   ``make signoff SIGNOFF_ARGS=--record``. Its stamps compare the content of
   each stage's inputs, so make rebuilt nothing and went on to the project's
   checks of the final layout, the scan shift simulation on the final
   netlist, the check of unknown outputs after reset and the sign-off
   command, which wrote ``runs/signoff.csv``.
3. On the same build: ``make image``, ``make views``, ``make clock-table``
   and ``make clock-image``.
4. ``signoff run signoff/srio_port.toml --release`` on the same build, with
   its own output folder.

The layout is the one of r005: the same RTL and flow gave the same figures,
to the picosecond, in the clean clone.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srio_port.toml --record --out build/signoff/srio_port
   PASS  lock, size, structure, placement, design, grid, equiv, crossings,
         bench, macros, coverage, lvs, electrical, parasitics, corners,
         slack, rtl, power, gatesim, routing, ir, drc, mutants, clocks,
         constrained, exceptions, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_port: 28 passed

   note: the deck ran on 85 of the die's 425 windows; --seed draws others
   note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates:
         the timing views are typical only
   note: the power of fakeregfile_64x64, fakeram_256x64 is only what
         Liberty and power.macro_mw state, if anything, so power and IR
         drop are estimates

.. code-block:: text

   signoff run signoff/srio_port.toml --release --out build/signoff/release
   PASS  the same 28 checks
   PASS  record       18 of 18 items passed
   SIGNOFF PASS srio_port: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

With the release bars nothing may stand open, and the record check compared
the run's figures with the ``runs/signoff.csv`` that the first run wrote.

The project's own checks of the same build:

.. code-block:: text

   PASS lclk/insertion       292.3 ps latest, target 350 ps (9880 flops, mean 259.8 ps)
   PASS lclk/skew            23.1 ps, target 80 ps (earliest 248.4, latest 271.4 ps)
   PASS fclk/insertion       149.9 ps latest, target 350 ps (1317 flops, mean 137.2 ps)
   PASS fclk/skew            3.9 ps, target 80 ps (earliest 135.2, latest 139.1 ps)
   PASS gating/share         85.9% of 9880 lclk flops behind 5 regional gates, target 70% behind at most 6
   PASS gating/enable        u_gate_win.u_icg/ENA setup slack 52.4 ps (worst of five)
   PASS vt/slvt_share        2.9% SLVT (1641 of 56402 cells), target at most 25%
   PASS utilization          55.7% over the L (cells 8652 um2, macros 9363 um2, L 32338 um2), range 50 to 65%
   PASS scan/chains          12 chains, one clock each, lengths 1235 1235 1234 1235 1235 1235 1234 1235 658 657 164 164
   PASS scan shift through 12 chains, 11521 flops
   PASS no control output unknown after reset, 11734 samples
   views: every view of build/views written and read back
   PASS clock report: insertion and skew within target on lclk and fclk at the fast corner

The hold check at FF in the clock report and the trunk plan's table
(``doc/clock_table.rst``) were written by ``make clock-table`` on this
build.

Worst paths
-----------

The worst path of each clock group, from the sign-off command's timing
reports of mode ``func``:

.. list-table::
   :header-rows: 1

   * - Check
     - Clock
     - Slack
     - Start point, end point
   * - setup, SS
     - lclk
     - +32.4 ps
     - ``u_iq.u_control.desc_fetch_q[2][4]`` to ``u_iq.u_control.plan_active_q``
   * - setup, SS
     - fclk
     - +105.9 ps
     - ``s_axis_tvalid`` to ``u_axis_in.credit_q[3]``
   * - setup, SS
     - rclk
     - +2,049.6 ps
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

The receive ackID path that was the slowest in r004 is no longer the worst:
the inbound queue's descriptor fetch now leads at +32.4 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r004
     - r006
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - worst setup slack (func, SS)
     - +23.3 ps
     - +32.4 ps
   * - worst hold slack (FF)
     - +10.7 ps
     - +9.8 ps
   * - lclk insertion (latest late) and skew
     - 285.9 ps, 26.0 ps
     - 292.3 ps, 23.1 ps
   * - fclk insertion and skew
     - 147.5 ps, 3.3 ps
     - 149.9 ps, 3.9 ps
   * - static IR drop, VDD / VSS
     - 2.38% / 2.43%
     - 2.22% / 2.26%
   * - power (estimate)
     - 119.2 mW
     - 85.7 mW
   * - synthesized cells, cells in the final layout
     - 46,363, 55,978
     - 46,968, 56,402
   * - SLVT share
     - 7.5%
     - 2.9%
   * - cell area
     - 8,517 um\ :sup:`2`
     - 8,580 um\ :sup:`2`
   * - wire length
     - 371,866 um
     - 379,532 um
   * - coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 26 of 30, 18 of 20

Power fell because the ``workload`` run now also streams short packets for
the throughput figures, which lowers its mean activity; the layout's cells
changed little. Both figures are estimates on typical-only memory models.

What failed or was not run
--------------------------

- Nothing failed in the run.
- The sign-off DRC ran on its default draw of 85 of the 425 windows; other
  draws were not run.
- ``make test-views`` and ``make test-scan-sim`` were not run on this build.
  ``make signoff`` ran ``test-final-checks``, and CI runs the scan and
  unknown-output tests on its own placed layout.
- ``make model`` was not part of the run; its last run (21 runs as
  expected) is in ``model/README.rst``.
- The trunk routes in the plan's table of trunks were read on r004 and not
  again.
