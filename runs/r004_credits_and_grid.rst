r004: fabric credits, register-file grid, second whole sign-off
===============================================================

The layout was rebuilt from synthesis to GDS on the RTL of commit
``1b058b7`` with the power grid of commit ``b40c45e``, and the whole sign-off
ran once on it through ``make signoff SIGNOFF_ARGS=--record``, which also
wrote ``runs/signoff.csv``. The verdict is SIGNOFF OPEN: every check passes
but mutants, which is listed in ``signoff/pending``.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, equiv, bench, macros,
         coverage, crossings, lvs, rtl, electrical, parasitics, corners,
         slack, gatesim, power, routing, ir, drc, clocks, constrained,
         exceptions, sdc, goals
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN srio_port (not signed off): 27 passed; open: mutants

What changed since r003
-----------------------

Admission (LP-3). One ordered ``s_axis`` stream let a priority-0 request that
waited for room at the head of the outbound FIFO hold back the priority-1
response behind it, and the admission run hung. The port now gives the fabric
``s_axis_credit[3:0]``: each credit reserves a maximum packet and a
descriptor in the replay buffer before the packet starts, so nothing waits at
the FIFO head. A review of the change from the requirements and the plan
alone found twelve cases (third table of the design review), and the
testbench found two more faults before the run: the FIFO took a first beat
while ``s_axis_tready`` was still low after a flush, and a first beat held by
``s_axis_tready`` let the credit bit rise again. Both are fixed and covered.

Routed ``lreset``. The testbench changed ``pcs_link_up`` on the lclk edge, so
whether the first flop saw the new value depended on the simulator's order of
evaluation. The scan flop's model in the routed netlist lost that race, the
synthesized netlist won it. The bench now drives the input 0.13 ns after the
edge, and all 24 netlist runs pass from every start.

IR drop. The register files now have a macro grid of five M5 strap pairs each.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r003
     - r004
   * - worst setup slack (func, SS)
     - +17.5 ps
     - +23.3 ps
   * - worst hold slack (FF)
     - +10.9 ps
     - +10.7 ps
   * - static IR drop, VDD / VSS
     - 3.32% / 3.22%
     - 2.38% / 2.43%
   * - synthesized cells
     - 46,266
     - 46,363
   * - cell area
     - 8,422 um2
     - 8,517 um2
   * - power (workload, TT)
     - 119 mW
     - 119.2 mW
   * - bench runs passing
     - 11 of 12
     - 12 of 12
   * - gate-level runs passing
     - 21 of 24
     - 24 of 24
   * - coverage, lines / branches
     - not run
     - 99.7% / 99.1%
   * - mutants, all / control
     - not run
     - 24 of 30 / 18 of 20

The project's scripts on the same layout (``make signoff``): lclk insertion
285.9 ps with 26.0 ps of skew, fclk 147.5 ps with 3.3 ps, 85.7% of lclk flops
behind the five gates with the worst enable at +80.2 ps (queue gate), 7.5%
SLVT, 55.5% utilization over the L, the scan shift through all twelve chains
and the four-state check after reset passing. Global routing had no
overflow, and the router's checker left no marker.

The open item
-------------

The mutant draw has six survivors in its 30 (bar 26). Three hold a regional
gate open (two enable terms stuck at 1, the window gate's SE pin inverted),
one holds the status mirror's live flag at 1, one holds one of the
assembler's room flags at 0, and one turns off the queue's two-packet read
when two or three packets wait. None changes a port value in any case that
the specification allows: the gates only run more, the mirror's reset values
land before the ring's first read either way, the assembler waits a cycle
within the replay write slots' own rate, and single reads still keep up with
the line. Two new checks aimed at the last two (the first ring reads after
power-up, and 96 minimum packets back to back at each priority) pass but did
not catch them. The sign-off tool's proof does not decide these within its
minute, so they stay survivors.

Not run: ``make model`` (the link protocol model was not changed, only its
notes), and the DRC deck on windows other than sign-off's default draw.
