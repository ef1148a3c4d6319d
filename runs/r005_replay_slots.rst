r005: replay buffer slots, fixed outline, and the mutant bar
============================================================

Design review R3-2 was a protocol fault in the frozen RTL: the replay buffer
freed room and descriptors in storage order, so while a retried priority-0
request was the oldest stored packet, the priority-1 responses behind it
freed nothing when they were accepted. A partner that accepts priority 0
only after many responses hung the link. This run records the RTL change
after the freeze that removes it, the layout rebuilt on the fixed outline,
one whole sign-off of that layout, and three attempts at the mutant bar.

RTL change
----------

The 1,024 words of the buffer are now 30 slots of one maximum packet (34
words), and each packet's slot and descriptor are freed when that packet is
released, whatever older packet is retried (commit ``f8cfe7a``). The window
keeps its descriptors in arrival order and removes one released descriptor
a cycle in a cycle with no other event, and ``WINDOW_DEPTH`` is 30, one
descriptor for each slot. The plan derives the allocator (Replay buffer
slots). A review of the change from the requirements, the plan and the
changed pages found seven cases (fourth table of the design review). Six are
answered in the specification; for R4-7 the window's selection now moves down
with its entry in a compaction, so sends go on while a large release is
compacted (commit ``32b9e63``). Lint's six unused ``srio_pkg`` parameters
were removed in the same change.

The testbench's LP-15 (the partner retries a priority-0 request until it has
accepted 40 priority-1 responses) fails on the frozen RTL and passes now:

.. code-block:: text

   1b058b7: admission: LP-15, 3 of 40 responses accepted past the retried
            request in 8000 cycles, 165 retries, 24 requests started
            ERROR ... LP-15: only 3 of 40 priority-1 responses passed the
            retried priority-0 request
   HEAD:    admission: LP-15, 40 of 40 responses accepted past the retried
            request in 2412 cycles, 53 retries, 24 requests started

``make model`` shows the same fault at message level: with room freed in
storage order (``link_storage_order``) progress fails, and freed per packet
(``link_waits_for_responses``) it holds. All 21 model runs behave as
expected.

Outline
-------

The die area joined the specification's limits at 40,423 um\ :sup:`2`, the
246.24 x 164.16 um box that the frozen RTL gave at 52% starting utilization.
W and H are now fixed settings. The slot RTL synthesized to 46,968 cells
(46,363 before), which fills the L to 52.7% at the floorplan and 55.7% once
routed.

Layout and sign-off
-------------------

The layout was rebuilt from synthesis on the RTL of ``32b9e63``. The router
finished with no overflow, no design-rule marker and no antenna violation,
and nothing needed repair by class: setup, hold, slew, capacitance, DRC and
IR drop all stayed within the margins of r004. ``make signoff`` without
``--record`` on this layout, with the testbench of commit ``307307d``, gave:

.. code-block:: text

   PASS  size, placement, structure, design, bench, grid, coverage, equiv,
         crossings, macros, lvs, rtl, electrical, parasitics, corners, slack,
         gatesim, power, routing, ir, drc, constrained, clocks, exceptions,
         sdc, goals
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  record       fail power_mw: 85.661, recorded as 119.25
                      fail wire_length_um: 3.7953e+05, recorded as 3.7187e+05

The record check compares with ``runs/signoff.csv`` of r004, so it fails
until a run with ``--record`` renews the file, which the release run r006
does. Power fell because the ``workload`` run now also streams short packets
for the throughput figures, which lowers its mean activity. It is an
estimate, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - r004
     - r005
   * - worst setup slack (func, SS)
     - +23.3 ps
     - +32.4 ps
   * - worst hold slack (FF)
     - +10.7 ps
     - +9.8 ps
   * - lclk insertion (latest) and skew
     - 285.9 ps, 26.0 ps
     - 292.3 ps, 23.1 ps
   * - fclk insertion and skew
     - 147.5 ps, 3.3 ps
     - 149.9 ps, 3.9 ps
   * - lclk flops behind the five gates
     - 85.7%
     - 85.9%
   * - worst gate enable setup
     - +80.2 ps (queue)
     - +52.4 ps (window)
   * - static IR drop (worst rail)
     - 2.43%
     - 2.26%
   * - synthesized cells
     - 46,363
     - 46,968
   * - cell area
     - 8,517 um\ :sup:`2`
     - 8,580 um\ :sup:`2`
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 25 of 30, 18 of 20

Mutants
-------

The bar is 26 of 30 over all modules. Each attempt below ran
``signoff run --only design,bench,mutants``.

1. The slot RTL of ``32b9e63`` with the testbench of r004, given only its
   own copy of the reset-device constant. The draw changed where the RTL
   changed: the assembler's room flag (survivor 9)
   is gone with the room checks, and its replacement is caught. Verdict 25 of
   30. Survivors: 7 (the queue's two-packet read), 15 and 25 (two regional
   gate enables held at 1), 28 (the window gate's SE pin inverted), 30 (the
   status mirror's live flag set at once after the lclk reset).
2. The proof that replaces a mutant which changes no output. The survivors'
   proof logs are empty, and each proof command carries a CPU limit of 20 s.
   With ``patience`` raised from 3 to 10 the limit stayed at 20 s and the
   verdicts were the same, so ``patience`` does not reach that time-out. The
   configuration keeps ``patience = 3``.
3. Better tests from the specification. The interface page states that after
   a reset of both lclk and rclk a read before the first copy returns the
   lclk reset values. The ``rreset`` run now releases ``lrst_n`` first, lets
   the link come up and three packets pass while ``rrst_n`` is still low,
   then reads ``STATUS`` and ``TX_PACKETS`` at rclk edges 5 to 7 after its
   release. With mutant 30 the mirror copies through the rclk reset and the
   read returns ``00070001`` instead of ``00000030``. New exact checks of the
   fabric-to-line latency and of ``m_axis`` following ``tlast`` without a
   gap were also added for mutant 7, but its change only holds back a read
   that the queues do not need, and no port value moves. Verdict 26 of 30.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   FAIL  mutants      fail pending/all: nothing fails under the pending row
                      srio_port:mutants:all: remove the row

The row left ``signoff/pending``. The four survivors are the queue's
two-packet read and three mutants that only keep a regional clock running.
In the control draw (18 of 20, bar 14) a replay data register that loads
while its bank is idle and a credit grant wait held open for priority 3
alone survive.

Not run here: the release bars; the release run r006 runs them.
