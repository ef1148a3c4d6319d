r013: bench case for the inbound read order
===========================================

Release 1.6's RTL and layout with one new case in the bench's ``retry`` run
(commit ``0162743``). No earlier run kept more than 30 packets waiting for
``m_axis``, so a fault in the room test of the queue control's read order,
which has 32 entries, passed every CI run. With the room test raised from
``ORDER_DEPTH - 2`` to ``ORDER_DEPTH + 2`` (``order_room`` in
``srio_iq_control``), the queues keep reading with 34 packets outstanding, the
order ring wraps, and the oldest packets are committed to the queue of a
later read when the fabric takes them.

The new case holds 12 minimum packets of each priority with ``m_axis`` held,
expects all 48 accepted without a packet-retry, lets the sink take them and
repeats the round. A queue that was credited with another queue's packet
refuses packets in the second round.

Runs of the case
----------------

The bench was built with the simulator outside sign-off and its ``retry`` run
was started on the RTL and on a copy with the fault:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Result of ``+test=retry``
   * - release 1.6
     - ``0162743``
     - ``round 1, 48 of 48 minimum packets of four priorities accepted with
       m_axis held, 0 packet-retries``, the same in round 2, BENCH PASS
       (0.7 s)
   * - copy with the fault, RTL assertions off
     - ``0162743``
     - round 1 as above, then ``unexpected packet-retry for ackID 14
       (priority 3, at most 5 of 512 half-lines and 5 packets stored)``,
       BENCH FAIL
   * - copy with the fault, RTL assertions on
     - ``0162743``
     - the order ring's assertion in ``srio_iq_control`` fails in round 1
   * - copy with the fault
     - ``f3c06fc``
     - BENCH PASS

Sign-off's mutants run without the RTL's assertions, so the second row is
the one that a mutant of this kind meets.

Release bars
------------

``make signoff SIGNOFF_ARGS=--release NUM_THREADS=8`` ran in a clean clone
of ``0162743`` with an empty build folder and the lock in place, in 47.6
minutes:

.. code-block:: text

   signoff run signoff/srio_port.toml --release --out build/signoff/srio_port
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 8, 16, 26, 28 (all)
         note: survivor 93 (control)
   PASS  record       27 of 27 items passed
   SIGNOFF PASS srio_port: 29 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r012
     - r013
   * - setup, func SS
     - +23.5 ps
     - +23.5 ps
   * - hold, shift FF and func FF
     - +6.3 ps, +10.9 ps
     - +6.3 ps, +10.9 ps
   * - power, bench ``workload`` at TT
     - 60.276 mW
     - 60.276 mW
   * - wire length, cell area
     - 390,101 um, 9,143.9 um\ :sup:`2`
     - 390,101 um, 9,143.9 um\ :sup:`2`
   * - coverage, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - mutants on the design's own bench, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 19 of 20

The layout's figures equal r012's, so the layout picture was not drawn
again. Control mutant 93 (``wr_valid[1] && wr_bank1 == 2'(b)`` stuck at 1
in ``srio_tx_replay``), which r012 set aside by sign-off's rule, survived
here. The RTL is the same, and sign-off states that its analysis for
setting a mutant aside may not finish on a large design. The design
review's R9-15 gives it as equivalent under the replay buffer's write rule.
Of the two runs of CI's sign-off part on this bench (below), the clean
clone's set it aside and the working tree's left it a survivor.

The project's checks ran as part of ``make signoff``: ``check-final`` and
``test-final-checks``, ``unit-slack`` (38 control registers without a metal
fix after the swap, 39 before) and ``test-unit-slack``, ``spare-report``
(203 groups) and ``test-spare-report``, the scan shift simulation, the check
of unknown outputs after reset (11,734 samples) and ``make powerup`` (0 of
201 starts failed).

CI
--

``.ci/run`` ran alone in a fresh clone of ``0162743`` with an empty HOME and
passed in 852 s (14.2 minutes), against 479 s in r012 on another machine.
Its sign-off part took bench 182 s, coverage 197 s and mutants 460 s. The
cause of the longer time was not looked into. A run of ``make ci-signoff``
in the working tree before it also passed.

Not run: ``make views``, ``make power-idle``, the clock and trunk tables,
further drc draws and ``make model`` (no protocol change).
