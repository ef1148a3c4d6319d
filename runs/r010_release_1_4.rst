r010: release 1.4
=================

Release 1.4 builds release 1.3's function on new base layers at lower
power. Two cuts came from the breakdown of release 1.3's layout (plan,
"Power"): a clock gate at each memory clock pin, and a slower flavour for
each routed cell whose slack allows it. This record holds the release run
from a clean checkout, the breakdown before and after, each cut with its
saving and cost, the layouts tried on the way, release 1.3 against 1.4, the
worst paths, and what failed or was not run.

How it ran
----------

1. A clone of commit ``0c71678`` with a new, empty build folder ran
   ``make gds check-final test-final-checks spare-report test-spare-report``
   at four threads (10 minutes). Its final DEF has the SHA-256 of the trial
   layout built from the same sources (``36cde134...``), so the flow repeats
   exactly.
2. On the same build: ``make signoff SIGNOFF_ARGS=--record``. Make rebuilt
   nothing, ran the project's checks of the final layout, the scan shift
   simulation of the final netlist and the check of unknown outputs, then
   the sign-off command, which wrote the rows of ``srio_port`` in
   ``runs/signoff.csv`` (43 minutes).
3. On the same build: ``signoff run signoff/srio_port.toml --release``, with
   its own output folder; alongside it ``make image``, ``make views``,
   ``make test-views``, ``make power-idle`` and ``make test-power-idle``.
4. On the same build, after the release run: the drc check alone with two
   more seeds, side by side, and ``make power-table`` with release 1.3's
   and the baseline's sign-off folders, layouts and idle runs linked under
   ``build/power_ref/`` (the page's first lines name them).

Release 1.3's figures come from r009's build (its ECO layout and the sign-off
folder of its last release run). The baseline is the folded sources laid out
by the flow of commit ``7a6db4c``, with no power change, and measured by
``signoff run --only power`` and ``make power-idle``.

Sign-off
--------

.. code-block:: text

   signoff run signoff/srio_port.toml --record --out build/signoff/srio_port
   PASS  size, placement, structure, design, grid, equiv, crossings, coverage,
         lvs, bench, rtl, macros, parasitics, electrical, slack, corners,
         gatesim, power, routing, drc, ir, mutants, lock, constrained, clocks,
         sdc, exceptions, goals
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srio_port: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

   figures: power_mw=60.507 setup_slack_ns=0.022406 hold_slack_ns=0.010857
            cell_area_um2=9095.8 synth_cells=47240 wire_length_um=3.9096e+05
            bench_link_drop_delivered_twice=0 bench_link_drop_lost=0
   goals:   power_mw 60.507 (at most 76.1), and the eight goals of earlier
            releases
   mutants: all 26 of 30 (86.7%), control 20 of 20
   coverage: lines 99.6%, branches 99.0%
   ir:      VDD 1.05%, VSS 1.07% (7.5 mV at u_ofifo.u_bank_low.u_macro)

The release bars on the same build:

.. code-block:: text

   signoff run signoff/srio_port.toml --release --out build/signoff/release
   PASS  record       25 of 25 items passed
   SIGNOFF PASS srio_port: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

Its figures equal those of the record run. It took 48 minutes, with the
views, the idle runs and the power table alongside.

The project's checks of the final layout (``make check-final``):

.. code-block:: text

   PASS lclk/insertion       287.5 ps latest, target 350 ps (9885 flops, mean 259.7 ps)
   PASS lclk/skew            16.9 ps, target 80 ps (earliest 249.8, latest 266.7 ps)
   PASS fclk/insertion       149.1 ps latest, target 350 ps (1317 flops, mean 136.4 ps)
   PASS fclk/skew            3.6 ps, target 80 ps (earliest 134.7, latest 138.3 ps)
   PASS gating/share         85.9% of 9885 lclk flops behind 5 regional gates, target 70% behind at most 6
   PASS gating/enable        u_gate_queue.u_icg/ENA setup slack 27.0 ps (the least of the regional gates)
   PASS gating/enable        u_iq.u_bank3.u_sram_high.u_gate.u_icg/ENA setup slack 242.5 ps (the least of the memory gates)
   PASS vt/slvt_share        1.9% SLVT (1207 of 62498 cells), target at most 25%
   PASS utilization          57.3% over the L (cells 9167 um2, macros 9363 um2, L 32338 um2), range 50 to 65%
   PASS leakage: 0.4068 mW at SS, at most 0.5140 mW

Each check failed on its bad input in ``make test-final-checks``, the
leakage check on an all-SLVT copy of the final DEF. The scan shift
simulation passed through 12 chains and 11,526 flops, and the check of
unknown outputs after reset passed on the RTL.

The breakdown before and after
------------------------------

From the power table page (typical corner, the ``workload`` run; the idle
link from ``make power-idle``, a window of 5,000 lclk cycles):

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.3 (r009)
     - Baseline of 1.4
     - Release 1.4 (r010)
   * - total, workload
     - 84.567
     - 84.899
     - 60.507
   * - memories' fixed figure
     - 28.000
     - 28.000
     - 28.000
   * - memories' clock pins (lclk, fclk)
     - 21.804, 10.760
     - 21.804, 10.760
     - 6.692, 2.459
   * - memories without the fixed figure
     - 34.793
     - 34.793
     - 11.383
   * - sequential
     - 11.926
     - 11.943
     - 11.593
   * - clock (sign-off's figure)
     - 5.343
     - 5.538
     - 5.249
   * - combinational
     - 4.505
     - 4.624
     - 4.281
   * - leakage at TT, memories included
     - 2.164
     - 2.171
     - 2.103
   * - total, idle link
     - 47.269
     - 47.447
     - 36.260

By unit, the crossing FIFOs' memories fell from 18.359 to 5.498 mW, the
replay memories from 12.737 to 4.206 mW and the inbound queues' memories
from 3.697 to 1.678 mW; every other unit moved by less than 0.2 mW. The
memory gates themselves draw 0.063 mW (16 on lclk, 4 on fclk). By clock
branch, lclk's leaf buffers fell from 4.564 mW in the baseline to 4.269 mW,
since the memory gates replace the memories' leaf buffers.

Standard-cell leakage by corner, from ``scripts/leakage_check.py`` and the
power table (every component of the DEF except the memories):

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.3 (r009)
     - Baseline of 1.4
     - Release 1.4 (r010)
   * - TT, 0.7 V, 25 C
     - 0.115
     - 0.124
     - 0.046
   * - SS, 0.63 V, 100 C
     - 1.027
     - 1.080
     - 0.407
   * - FF, 0.77 V, 0 C
     - 0.065
     - 0.070
     - 0.028

The flavour mix, without fill, tap and decoupling cells: release 1.3 held
59,786 LVT and 1,510 SLVT cells and no RVT; release 1.4 holds 50,006 RVT,
11,285 LVT and 1,207 SLVT cells (1.9%). The LVT cells that remain are the
clock trees with their gates and delay cells, the 4,140 spare cells, the
synchronizer flops, and logic within 35 ps of the setup margin.

The cuts as built
-----------------

**Memory clock gates.** Each memory wrapper holds a gate on each clock pin,
enabled by the port's own enable (commit ``629cefd``), and the clock-tree
stage stands each gate (``ICGx4``) at its memory's clock pin in place of
the leaf buffer. The memories' clock pins fell from 32.564 to 9.151 mW, a
saving of 23.4 mW against the plan's estimate of about 22. Their cost: 20
gates of 0.063 mW, and a shorter lead of the memories ahead of their
registers, since a gate is slower than the buffer that it replaces and no
delay cell stood ahead of most leaves (from the clock-tree log):

.. code-block:: text

   clock: u_ififo.u_bank_high.u_macro/rclk             118.4 ps, 13.6 ps ahead of its registers, 0 delay cells
   clock: u_ofifo.u_bank_high.u_macro/wclk             119.0 ps, 12.9 ps ahead of its registers, 0 delay cells
   clock: u_tx.u_replay.u_replay3.u_macro/clk          244.8 ps, 15.3 ps ahead of its registers, 0 delay cells
   clock: u_ofifo.u_bank_high.u_macro/rclk             197.0 ps, 58.4 ps ahead of its registers, 0 delay cells
   clock: u_iq.u_bank0.u_sram_high.u_macro/clk         191.2 ps, 62.3 ps ahead of its registers, 0 delay cells

In the baseline every memory led by 48 to 64 ps. Hold repair buffered the
memory inputs, and sign-off's hold at FF passed with +10.9 ps at its worst,
which is on no memory path. Every memory gate's enable keeps at least
242.5 ps of setup against its own clock.

**Flavour by slack.** The ``vt-swap`` stage ran on the routed database,
in 2 minutes:

.. code-block:: text

   vt: before the swap, setup WNS 17.0 ps at SS, hold WNS 10.6 ps at FF
   vt: 57661 cells may change flavour, 4837 keep theirs
   vt: SL to L  threshold  200 ps,    71 cells swapped,    0 taken back, setup WNS 17.1 ps, hold WNS 10.6 ps
   vt: SL to L  threshold   25 ps,   195 cells swapped,  172 taken back, setup WNS 17.5 ps, hold WNS 10.6 ps
   vt: L  to R  threshold  300 ps, 26786 cells swapped,    0 taken back, setup WNS 17.4 ps, hold WNS 11.0 ps
   vt: L  to R  threshold   35 ps,   940 cells swapped,  845 taken back, setup WNS 17.4 ps, hold WNS 11.0 ps
   vt: 51089 cells change flavour, setup WNS 17.4 ps at SS, hold WNS 11.0 ps at FF

Leakage at SS fell from 1.080 mW in the baseline to 0.407 mW (62% below
release 1.3's 1.027 mW, against a target of 50%), and at TT, sign-off's
power corner, from 0.124 to 0.046 mW. The swap cost no area and no wire,
and no setup at the worst path: the flow's setup WNS moved from +17.0 ps
before the swap to +17.4 ps after it.

Layouts tried
-------------

Each trial ran the flow to GDS at four threads on the same sources; only the
swap stage changed after the first.

.. list-table::
   :header-rows: 1

   * - Layout
     - Swap
     - RVT, LVT, SLVT cells
     - Leakage at SS
     - Result
   * - first
     - one pass, SLVT to LVT and LVT to RVT by the same rounds (down to
       45 ps); a failing path took back every swap of the run on it
     - 45,533, 14,989, 1,976
     - 0.529 mW
     - whole sign-off: every check passed but the record (the figures of
       release 1.2), power 60.614 mW, setup +23.9 ps, hold +11.0 ps; the
       leakage target missed by 0.015 mW
   * - second
     - SLVT to LVT first, then LVT to RVT (down to 35 ps); a failing path
       took back every swap of its pass
     - 42,863, 18,244, 1,391
     - 0.521 mW
     - the late rounds took back 4,224 swaps at once
   * - third
     - as the second, but a failing path takes back only the swaps of the
       round that failed it
     - 50,161, 11,132, 1,205
     - 0.403 mW
     - target met
   * - release
     - as the third, with the synchronizer flops kept (design review R8-7)
     - 50,006, 11,285, 1,207
     - 0.407 mW
     - this run

Release 1.3 and release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r009)
     - Release 1.4 (r010)
   * - power, workload at TT
     - 84.6 mW
     - 60.5 mW
   * - power, idle link at TT
     - 47.3 mW
     - 36.3 mW
   * - standard-cell leakage at SS
     - 1.03 mW
     - 0.41 mW
   * - worst setup, func SS
     - +23.5 ps
     - +22.4 ps
   * - worst hold, FF
     - +10.5 ps
     - +10.9 ps
   * - lclk insertion, skew
     - 279.7 ps, 26.6 ps
     - 287.5 ps, 16.9 ps
   * - fclk insertion, skew
     - 148.4 ps, 4.1 ps
     - 149.1 ps, 3.6 ps
   * - clock gates
     - 5 regional
     - 5 regional, 20 at the memories
   * - SLVT share
     - 2.5%
     - 1.9%
   * - IR drop, VDD and VSS
     - 2.29%, 2.33%
     - 1.05%, 1.07%
   * - cell area
     - 8,996 um\ :sup:`2`
     - 9,096 um\ :sup:`2`
   * - synthesized cells
     - 47,225
     - 47,240
   * - spare groups, decaps
     - 190, 4,506
     - 207, 4,510
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 20 of 20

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
     - +22.4 ps, ``u_tx.u_link_ctrl.event_ackid_q[0]`` to
       ``u_tx.u_window.outstanding_q[5]``
     - +10.9 ps, ``u_iq.u_beats.ififo_wr_data[113]`` to ``[65]``
   * - fclk
     - +31.5 ps, ``m_axis_tready`` to ``u_ififo.head_data_q[116]``
     - +12.4 ps, into ``u_ififo.packets_seen_q[4]``
   * - rclk
     - +1,900.7 ps, ``ring_in_addr[6]`` to ``u_ring.out_data_q[7]``
     - +12.2 ps, into ``u_ring.clock_comp_q[6]``

The worst lclk path runs from the link controller's event register into the
window's count of outstanding packets, where release 1.3's ran from the
receive CRC register.

Views, idle link and further drc draws
--------------------------------------

- ``make views`` wrote the hand-off views, and every read-back passed; its
  GDS holds 84 RVT cell masters among its 271 cells, each with its layout.
  ``make test-views`` showed each read-back failing on its bad input.
- ``make power-idle``: the link initialized by its own looped-back symbols
  (``STATUS`` 3), then 5,000 lclk cycles with 20 status symbols each way
  and no packet; 245,787 of 252,219 pins (97.45%) annotated from the dump;
  36.26 mW. ``make test-power-idle`` failed it on a link held down, on a
  packet in the window and on a dump read under a wrong scope.
- The drc check ran alone on the release build with two more seeds, side by
  side, each drawing 85 of the die's 425 windows (20 minutes each): seed 41
  and seed 42 both passed (3 of 3 items), with 52,440 and 54,337 markers in
  the 17 rules that stock blocks break too, which sign-off does not judge.

CI
--

CI ran alone on the machine, after the release run, in a fresh clone of
``afabc94`` with an empty build folder and an empty HOME (``env -i``, the
tool paths only): ``.ci/run`` passed in 768 s (12.8 minutes), against 884 s
in r009, which also ran the ECO's copy. Commits after ``0c71678`` change
documents and the scripts that draw the power table, which CI does not run.

Pictures
--------

``doc/images/srio_port_layout.png`` is the routed layout drawn by
``make image``, scaled to 640 pixels wide. The cells' implant layers show
where the swap moved cells to RVT (red) and where LVT and SLVT remain
(green): around the notch corner, along the transmit arm and in the window.

What failed or was not run
--------------------------

- The first trial layout missed the leakage target by 0.015 mW, and its
  record check failed on release 1.2's figures, as a record run must renew
  them; the second trial missed it too. Both are above.
- The power table first stopped on the baseline (a flop kind with no quiet
  flop) and on the idle runs (their activity lacked the clock ports, and the
  netlist lacked the fill cells); the script and the idle run were mended
  after the release commit, and the idle runs of all three layouts were run
  again. Those commits change no input of the layout or of sign-off.
- Three mutants survive by holding a clock gate open (design review R8-16);
  the bench is locked for this release, so they are carried.
- ``make model`` was not run on release 1.4. ``make unit-slack`` ran on
  the release build after the release run and found 157 control registers
  with less than the 35 ps that a metal fix needs (70 in release 1.2), since
  the swap spends slack down to its thresholds of 25 and 35 ps (design
  review R8-17):

  .. code-block:: text

     unit              flops    worst       1%      10%      25%   median
     assembler           630     25.2     33.3     52.1     70.9    110.1
     link_controller     147     25.5     26.4     33.1     40.9    129.8
     receive_parser      651     17.4     21.9     35.2     63.7    185.6
     queue_control      1000     17.7     24.6     38.6     49.2     69.3
     other              9090     19.1     27.4     52.2     76.8    145.7
     control flops with less than 35.0 ps, which take no metal fix: 157

  ``make clock-table``, ``make trunk-table`` and ``make clock-image`` ran on
  the release build after the release run, and the trunk plan now holds
  release 1.4's figures.
- Register clock gates, clock trees for power and quiet data buses were
  judged in the plan and not built.
- No metal-only ECO ran, so R8-1 stays open; R8-2 and R8-3 need a bench
  that may change.
