r008: release 1.2
=================

Release 1.2 is a new implementation of release 1.1's function on release
1.0's outline, pins and memory places, with spare cells and decoupling cells.
This record holds the release run from a clean checkout, the spares and
decaps as built, release 1.2 against release 1.1, and the layouts tried
before the flow was fixed.

How it ran
----------

1. A clone of commit ``fc05194`` with a new, empty build folder ran
   ``make gds check-final test-final-checks spare-report test-spare-report``
   at four threads (16 minutes).
2. The clone was brought to ``3c60161``, whose later commits change only
   documents, and ran ``make signoff SIGNOFF_ARGS=--record``. Make rebuilt
   nothing, ran the project's checks of the final layout, the scan shift
   simulation and the check of unknown outputs, then the sign-off command,
   which wrote the rows of ``srio_port`` in ``runs/signoff.csv`` (40
   minutes).
3. On the same build: ``signoff run signoff/srio_port.toml --release``,
   with its own output folder.
4. On the same build: ``make image``, ``make spare-image``, ``make views``,
   ``make test-views``, ``make test-scan-sim`` on the final netlist,
   ``make unit-slack``, ``make clock-table``, ``make clock-image`` and
   ``make trunk-table``.

The final DEF of the clean build has the same SHA-256 as the working build's
(``ff55335b...``): the flow repeats exactly at four threads.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srio_port.toml --record --out build/signoff/srio_port
   PASS  lock, size, placement, structure, design, grid, equiv, crossings,
         coverage, macros, bench, rtl, lvs, electrical, parasitics, corners,
         slack, gatesim, routing, power, drc, mutants, ir, clocks,
         constrained, exceptions, sdc, goals
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_port: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

   figures: bench_tx_short8_one_priority_per_kcycle=250
            bench_tx_short64_one_priority_per_kcycle=111 synth_cells=47559
            cell_area_um2=8996.4 wire_length_um=3.8338e+05 power_mw=84.566
            setup_slack_ns=0.023358 hold_slack_ns=0.012062

The release bars on the same build:

.. code-block:: text

   signoff run signoff/srio_port.toml --release --out build/signoff/release
   PASS  lock, size, placement, structure, design, equiv, grid, bench,
         crossings, coverage, lvs, macros, rtl, electrical, parasitics,
         corners, slack, gatesim, routing, power, drc, mutants, ir, clocks,
         constrained, exceptions, sdc, goals
   PASS  record       23 of 23 items passed
   SIGNOFF PASS srio_port: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its figures equal those of the record run. It took 32 minutes.

The spares and the structure check
----------------------------------

The ``structure`` check passed with no ``[[allow]]`` entry: it reported
neither the spares' constant outputs nor their unread inputs, and neither
``equiv`` nor ``rtl`` counted the spare flops as registers that the RTL
lacks. The names keep their prefix ``spare_`` so that a later ECO's
``[frozen] except`` can name them.

Spares as built
---------------

``make spare-report`` on the release layout:

.. code-block:: text

   PASS groups/numbering       190 groups, numbers 000 to 189, 0 missing
   PASS groups/contents        20 cells each (16 spares, 4 ties), 0 breaches
   PASS groups/changed_logic   31 groups within 12.0 um of 48 cells of the
                               logic that changed before, at least 24
   PASS ties/inputs            7220 spare inputs, 0 not on a spare tie net
   PASS ties/nets              760 tie nets, 0 breaches
   PASS loads/outputs          3040 spare outputs, 0 with a load
   Spare cells: 3800, 351.8 um2, 3.91% of 8996.4 um2 of standard cells
   PASS spare report: 190 complete groups, every design cell within reach,
        every spare input tied

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Largest distance to a spare of any kind
     - Limit
   * - assembler
     - 67
     - 8.67 um
     - 12 um
   * - link-maintenance controller
     - 11
     - 8.13 um
     - 12 um
   * - receive parser
     - 37
     - 8.88 um
     - 12 um
   * - inbound queue control
     - 37
     - 8.91 um
     - 12 um
   * - other logic
     - 38
     - 21.25 um
     - 25 um

``make test-spare-report`` failed the report on a copy with one spare input
cut from its tie (``ties/inputs``) and on one without a group
(``groups/numbering``), as it must.

Decaps as built
---------------

The three passes of ``flow/decaps.tcl`` placed 4,506 cells, 698.5
um\ :sup:`2`: 2,301 beside 544 clock drivers, 203 along the memories and
2,002 over the highest drop. By kind: 880 ``DECAPx10``, 756 ``DECAPx6``, 677
``DECAPx4``, 1,212 ``DECAPx2`` and 981 ``DECAPx1``. With the figures of
``make decap-table`` that is 7.8 pF and 44 nW of leakage at TT, neither of
which any power figure or Liberty model of the block counts. Pass 1 gave
less than its 2.4 um to the drivers in crowded rows; the fclk leaf buffers
got none.

.. image:: ../doc/images/spares_layout.png
   :width: 600

The picture (``make spare-image``) marks the spare cells in cyan and the
decaps in red, on the routed layout of release 1.2.

Release 1.1 and release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r007)
     - Release 1.2 (r008)
   * - verdict
     - SIGNOFF PASS, 29 checks (ECO configuration)
     - SIGNOFF PASS, 28 checks with the record written
   * - 8-byte and 64-byte packets of one priority, per 1,000 lclk cycles
     - 250, 111
     - 250, 111
   * - worst setup slack (func, SS)
     - +32.2 ps
     - +23.4 ps
   * - worst hold slack (FF)
     - +9.8 ps
     - +12.1 ps
   * - lclk insertion (latest late) and skew
     - 292.3 ps, 23.1 ps
     - 279.7 ps, 26.6 ps
   * - fclk insertion and skew
     - 149.9 ps, 3.9 ps
     - 148.4 ps, 4.1 ps
   * - worst gate enable setup
     - +52.4 ps (window gate)
     - +45.5 ps (window gate)
   * - lclk flops behind the five gates
     - 85.9%
     - 85.9%
   * - synthesized cells, cells in the final layout
     - 47,514, 56,482
     - 47,559, 61,296 (3,800 of them spares)
   * - cell area (sign-off)
     - 8,590 um\ :sup:`2`
     - 8,996 um\ :sup:`2` (352 of it spares)
   * - utilization over the L
     - 55.7%
     - 57.0% (decaps left out; 59.2% with them)
   * - SLVT share
     - 2.9%
     - 2.5%
   * - wire length
     - 380,230 um
     - 383,380 um
   * - power (estimate)
     - 84.8 mW
     - 84.6 mW
   * - static IR drop, VDD / VSS (estimate)
     - 2.29% / 2.33%
     - 2.29% / 2.33%

The synthesized count of release 1.2 is that of the folded RTL with ``ID``
``32'h5352_0004`` (45 cells more than the patched RTL of 1.1). Setup lost
8.8 ps against release 1.1, whose layout was release 1.0's own; the worst
lclk path now runs from the receive CRC register to the acknowledgement
queue, as in several of the layouts below. IR drop and power rest on the
same typical-only memory models and the same ``workload`` activity, and the
spares add no switching.

Worst paths
-----------

From the sign-off command's timing reports of mode ``func``:

.. list-table::
   :header-rows: 1

   * - Check
     - Clock
     - Slack
     - Start point, end point
   * - setup, SS
     - lclk
     - +23.4 ps
     - ``u_rx.u_packet.crc_q[15]`` to ``u_rx.u_response.entry_q[2][10]``
   * - setup, SS
     - fclk
     - +98.6 ps
     - ``s_axis_tvalid`` to ``u_axis_in.credit_q[2]``
   * - setup, SS
     - rclk
     - +1,999.9 ps
     - ``ring_in_addr[5]`` to ``u_ring.out_data_q[2]``
   * - setup, SS
     - crossings (maximum delay)
     - +431.6 ps
     - ``u_ofifo.side_q[2][8]`` to ``u_ofifo.issue_in_packet_q``
   * - hold, FF
     - lclk
     - +12.1 ps
     - ``u_counters.count_q[5][7]`` to ``u_mirror.snapshot_q[109]``
   * - hold, FF
     - fclk
     - +12.4 ps
     - ``u_ififo.queue_data_q[1][97]`` to ``u_ififo.queue_data_q[1][115]``
   * - hold, FF
     - rclk
     - +12.5 ps
     - ``u_cfg.command_transfer_q[1]`` to ``u_cfg.command_transfer_q[2]``

The release margins of setup +15 ps and hold +5 ps hold.

Layouts before the release run
------------------------------

The working build tried five layouts of release 1.2 before the flow was
fixed. Each was judged at global route and after finishing, with the flow's
own extraction; two were also read by sign-off's timing checks alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - Global route
     - Setup WNS after finishing (flow)
     - Outcome
   * - 1: groups after the timing-driven placement, 30 um in other logic
     - 113 groups
     - overflow 0, +17.3 ps
     - +17.5 ps (sign-off +15.4 ps)
     - the review of the spare plan followed (R6-4 to R6-13)
   * - 2: 20 um in other logic, a 6 um grid over the credit logic
     - 182 groups
     - overflow 0, +18.7 ps
     - +4.3 ps
     - worst path from the CRC register ``u_rx.u_packet.crc_q[12]`` to the
       acknowledgement queue, with 44 ps of clock skew between the receive
       branch and the ungated one
   * - 2a: the same, repaired to a setup margin of 15 ps
     - 182 groups
     - overflow 1 (margin at global route); overflow 0 with the margin in
       finishing only
     - +4.5 ps
     - the margin did not reach the path, and buffers at global route
       overflowed the notch-corner gcell; dropped
   * - 3: groups made before the timing-driven placement and held there
     - 196 groups
     - overflow 1, +10.0 ps
     - not routed
     - the timing-driven placement did worse around fixed groups; dropped
   * - 4: groups at the least crowded point within 2 um, 25 um in other logic
     - 152 groups
     - overflow 0, +21.8 ps
     - -3.2 ps, then +16.1 ps with a second repair round
     - the first repair of finishing lost 27 ps to its estimates (its
       balancing delay cells and changes); the second round on its own
       extraction was added. Only 21 to 22 groups stood near the credit
       logic, since the shift merged points of the fine grid
   * - 5: the fine grid without the shift, 4 um of drift, a cover pass after
       the tree's repair
     - 190 groups
     - overflow 1 at the notch corner, then 0 with no M5 reserve, +17.7 ps
     - +14.4 ps (sign-off +23.4 ps)
     - kept: the release run

The gcell that overflowed in layouts 2a, 3 and 5 is the one at the notch
corner (98.04 to 98.61 um, 81.51 to 82.08 um), half inside the notch, with
three vertical M5 tracks for the nets that leave the corner block
downwards. Global routing now keeps no reserve on M5.

Release review items
--------------------

The drc check ran alone on the layout of release 1.2 with two more seeds,
side by side at two cores each, in the working build, whose final DEF has
the same SHA-256 as the release build's:

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows of 10 um
     - Markers judged
     - Markers of stock rules (not judged)
   * - 21
     - 85 of 425
     - 0
     - 51,352
   * - 22
     - 85 of 425
     - 0
     - 52,151

With the release run's own draw, three draws of 85 windows read this
layout; the reports name no window, so how many distinct windows they
covered is not known.

On the release build after the release run:

- ``make views`` wrote every view and failed one read-back, of the
  functional SDC: ``FAIL sdc/constrained {unclocked register/latch pins:
  spare_g000_sdfhx1_0/CLK} ...``, the 190 spare flops, whose clock pins are
  tied low. The project's read-back now explains unclocked registers that
  are spare flops and nothing else; on a copy of the SDC without the rclk
  clock it still fails on every rclk flop. Run again, the read-back of the
  shift SDC failed on the same flops (``Warning 1521: propagated logic value
  0 differs from constraint value of 1 on pin spare_g000_sdfhx1_0/SE``),
  since it holds ``scan_en`` at every flop's scan enable; it now leaves the
  spares' tied enables alone. With commit ``a489b2f`` on the same build,
  ``make views`` wrote and read back every view (``views: every view of
  build/views written and read back``). The netlist without supply holds no
  decap, the one with supply all 4,506.
- ``make test-views``: every read-back failed on its bad input (truncated
  LEF, unknown cell, broken Liberty, an SDC that sources a file, a renamed
  top cell).
- ``make test-scan-sim`` on the final netlist: the trace failed on the
  netlist with two scan inputs swapped, and the simulation on it and on the
  one with a scan input cut. The scan shift simulation of ``make signoff``
  passed through all 12 chains (11,526 flops), with the 190 spare flops kept
  out.
- ``make unit-slack`` (flow extraction, SS): 70 control flops below 35 ps,
  67 of them in the receive parser, which take no metal fix (42 in release
  1.1).
- ``make clock-table``, ``make clock-image`` and ``make trunk-table`` wrote
  the plan's tables and picture from this layout.

Trial of one-gate fixes
-----------------------

``make spare-trial`` (``scripts/spare_trial.tcl``) read the release layout,
routed it globally, put a spare ``AO21x1`` (A1 and A2 on the data net, B
still tied low) in series with the data input of nine assembler flops, three
at each of about 4, 12 and 25 um, routed the changed nets globally again and
timed them the same way. It writes nothing back. The formula is the plan's
28 + 2.1 d ps.

.. list-table::
   :header-rows: 1

   * - Flop
     - Spare
     - Distance (um)
     - Slack before, after (ps)
     - Cost (ps)
     - Formula (ps)
   * - ``alloc_q[0]``
     - ``spare_g086_ao21x1_0``
     - 3.8
     - 219.7, 181.8
     - 37.8
     - 36.0
   * - ``alloc_q[2]``
     - ``spare_g034_ao21x1_3``
     - 4.9
     - 219.7, 175.4
     - 44.3
     - 38.3
   * - ``alloc_q[3]``
     - ``spare_g093_ao21x1_0``
     - 3.4
     - 239.3, 203.3
     - 36.0
     - 35.2
   * - ``alloc_q[1]``
     - ``spare_g035_ao21x1_3``
     - 11.3
     - 237.0, 185.3
     - 51.7
     - 51.8
   * - ``alloc_q[4]``
     - ``spare_g020_ao21x1_0``
     - 12.4
     - 220.3, 167.8
     - 52.4
     - 54.0
   * - ``alloc_q[5]``
     - ``spare_g074_ao21x1_0``
     - 11.7
     - 240.2, 189.9
     - 50.3
     - 52.7
   * - ``alloc_q[6]``
     - ``spare_g036_ao21x1_0``
     - 24.3
     - 238.3, 167.2
     - 71.1
     - 79.1
   * - ``alloc_q[7]``
     - ``spare_g036_ao21x1_1``
     - 25.1
     - 219.3, 147.7
     - 71.6
     - 80.8
   * - ``alloc_q[8]``
     - ``spare_g036_ao21x1_2``
     - 25.8
     - 233.5, 159.5
     - 74.1
     - 82.3

The formula holds within 6 ps up to 12 um and overstates the cost by 7 to
9 ps at 25 um. The flops are all ``u_tx.u_assembler.alloc_q``, the first
assembler flops in the database with 150 ps or more; the trial covers one
gate kind and one unit.

CI
--

CI ran alone on the machine, in a fresh clone of commit ``ae31028`` with an
empty HOME (``env -i``, the tool paths only): ``.ci/run`` passed in 583 s
(9.7 minutes), against 22 minutes on the shared machine of r007. CI no
longer runs the function checks of release 1.1's patched copy. The first
attempt, on ``f9b3309``, failed after 339 s (below). Later commits change
only the read-back script of the views and documents, which CI does not
run.

What failed or was not run
--------------------------

- CI failed once, on the clone of ``f9b3309``: the floorplan check of the
  placed layout reported ``FAIL scan/chains {chain 11 does not reach
  scan_out[11]}``. The timing-driven placement had put a clock inverter
  (``CKINVDCx16``) on the path from the last flop of chain 11 to its port,
  and the check followed buffers and plain inverters only. The final layout
  had no such cell, so ``make signoff``, which checks the final DEF, passed.
  The check now follows clock inverters too (commit ``ae31028``), as the
  scan trace already did.
- ``make views`` failed its read-backs of both SDC files on the spare flops
  before the read-back script learned of them (above).
- No metal-only fix was routed in detail and signed off. The trial below
  times one-gate fixes on global routes only, and hold at FF after a spare
  flop joins a clock leaf was not checked.
- No check measures dynamic droop, so what the decaps do for it is not
  known; their leakage is outside every power figure.
- The two further drc draws read the working build, whose final DEF is the
  release build's to the byte (same SHA-256).
- ``make model`` ran on the folded sources in the working build before the
  release run (30 runs as expected); the model files did not change.
