Implementation flow
===================

The block is built by ``make`` in stages, each a Tcl script in ``flow/`` that
reads the checkpoint of the stage before and writes its own as a database and a
DEF file under ``build/layout/``. The tools behind each step are listed in
``tools/README.rst``. A stage runs again only when the content of one of its
inputs changes, so touching a file does not rebuild anything.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage
     - Checkpoint
   * - ``synth``
     - synthesis of ``rtl/`` with the functional constraints
     - ``build/synth/srio_port.synth.v``
   * - ``floorplan``
     - outline, macros, pins, notch blockage, taps
     - ``floorplan``
   * - ``pdn``
     - power grid
     - ``pdn``
   * - ``scan``
     - flops replaced by scan flops
     - ``scan``
   * - ``place``
     - global placement, scan stitch, timing-driven placement, spare cells,
       repair, detailed placement
     - ``place_global``, ``place_detail``
   * - ``cts``
     - clock trees, repair of setup and hold after the tree
     - ``cts``
   * - ``route``
     - global routing, decoupling cells, judged before detailed routing
     - ``route_global``, ``route_detail``
   * - ``finish``
     - extracted repair and its route
     - ``finish``
   * - ``vt-swap``
     - flavour of each routed cell by its slack (a list of swaps)
     - ``vt_swap.tsv``
   * - ``shift-hold``
     - the swaps applied, shift hold repaired and checked with both modes
     - ``shift_hold``
   * - ``final``
     - fill, final netlist
     - ``final``
   * - ``gds``, ``image``, ``views``
     - GDS stream, layout picture, hand-off views
     -
   * - ``ci-flow``
     - the flow through global placement and its checks
     -

You can set ``NUM_THREADS`` (4 by default) and ``BUILD_DIR`` on the make
command line. Settings are grouped by stage in ``flow/settings.tcl``.

Floorplan
---------

Outline
~~~~~~~

The outline is an L. Its bounding box is W x H with W = 1.5 H, and the notch
at the lower left, which holds the PCS, is 0.4 W wide and 0.5 H high. The L
therefore covers 0.8 W H = 1.2 H\ :sup:`2`.

The outline was sized once, on the netlist of the frozen RTL (commit
``1b058b7``), and W and H have been fixed settings since then
(``die_width`` and ``die_height`` in ``flow/settings.tcl``). The bounding box
of 246.24 x 164.16 um, 40,423 um\ :sup:`2`, is one of the specification's
limits. The floorplan stage now checks that the macro rows fit, and reports
the utilization that it gets over the L to ``build/layout/floorplan.rpt``.

The size was set as follows. The standard cells' area, counting each flop at
the size of the scan flop that will replace it, and the macros' area are
divided by the starting utilization of 52%:

.. math::

   H = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.52 \times 1.2}},
   \qquad W = 1.5\,H

H is then rounded to the nearest multiple of 2.16 um and W to the nearest
multiple of 1.08 um.
The step of 2.16 um is the least common multiple of the row height
(0.27 um, taken twice so that the notch ends on a row boundary) and the M4
track pitch (0.048 um). With it, a memory placed flush with the top edge
has its M4 pins on tracks, and half of H is a whole number of rows.

Two lower bounds apply, so that the macro rows fit whatever the cell area:
the transmit arm (0.4 W) must hold the row of four replay macros with two pin
channels, and half of W must hold that row and the outbound FIFO pair, which
gives W of at least 227.7 um. The right edge must hold three inbound-queue
macros with two gaps, which gives H of at least 151.9 um. Neither binds.

The figures of the frozen RTL's netlist (floorplan of the whole sign-off
r004) are below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells with scan flops
     - 7,608 um\ :sup:`2`
   * - Macros (12 x 702.2 + 4 x 234.1)
     - 9,363 um\ :sup:`2`
   * - L area needed at 52%
     - 32,637 um\ :sup:`2`
   * - H from the area, after rounding
     - 164.92 um, 164.16 um
   * - W
     - 246.24 um
   * - Notch
     - 98.496 x 82.080 um
   * - L area
     - 32,338 um\ :sup:`2`
   * - Utilization over the L at the floorplan
     - 52.5%

The die is the L itself, as a six-corner polygon. The core has the same
outline, except that it starts one row above the notch's top edge and five
sites (0.27 um) right of its right edge: the power grid leaves out a rail that
lies on an inner edge of the outline, the row beside it would then have no
ground, and the M2 rails would end too close to the notch. The notch carries no rows, a placement
blockage and a routing obstruction on every layer. The obstruction stops
0.5 um short of the notch's edges, so that it keeps its spacing to the PCS
pins.

Macros
~~~~~~

Every memory is found by its master and instance name (``u_replay``,
``u_iq``, ``u_ofifo``, ``u_ififo``) and placed in name order. The memories
stand upright, in facing pairs: the left one of each pair is mirrored (MY),
so that both pin edges face a common channel of 10.8 um (6.48 um for the
register files). Each pair lies flush with a die edge.

.. list-table::
   :header-rows: 1

   * - Memories
     - Place
   * - Replay buffer, four ``fakeram_256x64``
     - one row of two pairs along the top edge of the transmit arm, from the
       left edge
   * - Inbound queues, eight ``fakeram_256x64``
     - two pairs on the bottom edge ending at the lower right corner, one pair
       at mid-height on the right edge, one pair at the upper right corner
   * - Outbound FIFO, two ``fakeregfile_64x64``
     - top edge, left of the centre
   * - Inbound FIFO, two ``fakeregfile_64x64``
     - top edge, right of the centre

The bottom pairs leave the receive arm's part next to the notch free for the
parser, and the queue reads meet the inbound FIFO from the upper right. The
memories' lower edges lie on the 2.16 um grid, except those of the register
files, which end 0.016 um under the top edge so that their pins still meet M4
tracks.

Rows within 2 um of a memory are removed, and so is any row piece under
14 um long, because such a piece would get no tap. This empties the pin
channels of cells, so only wires use them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``pcs_*`` bytes 0 to 3 and slot 0 kinds, then ``lclk``
     - notch top edge, left to right towards the notch corner, each byte's
       receive and transmit bits alternating
   * - ``pcs_link_up``, slot 1 kinds, bytes 4 to 7
     - notch right edge, downwards from the notch corner
   * - ``s_axis_*``, ``fclk``, ``m_axis_*``
     - top edge: ``s_axis`` between the replay row and the centre, ``fclk`` at
       the centre, ``m_axis`` from the centre to the upper right queue pair
   * - ``ring_in_*``, ``rclk``, ``ring_out_*``
     - right edge, in the two gaps between the queue pairs
   * - resets, ``scan_en``, ``scan_in``, ``scan_out``
     - left edge of the transmit arm, each chain's input beside its output

Pins on the outer edges are on M4 (vertical edges) and M5 (horizontal edges),
each on a free track and 0.2 um long. A track under an M5 strap column, or
under a rail, is skipped. The PCS pins on the notch's edges are on M3 (top
edge) and M2 (right edge), set 0.036 um inside the die, because the router
counts the notch as wide metal and M4 or M5 pins there would need 0.072 um of
clearance.

Power grid
~~~~~~~~~~

M1 and M2 carry the rails, M5 and M6 the straps of the stock grid, M7 straps
every 10.8 um, and M8 and M9 a mesh of 1.6 um straps every 21.6 um, with the
VDD and VSS straps of a pair 1.0 um apart as the spacing table requires. The M9
straps are the block's supply pins. The vias from M6 up are spaced at
0.078 um (M6 to M8) and 0.114 um (M8 to M9), as the design rules require. The
RAMs' M4 straps join the core M5 straps that cross them. Each register file
gets five M5 strap pairs of its own, 1.62 um apart, joined to its M4 straps
and to the core's M6 straps, because only one or two core pairs cross it and
its supply current then passed through too few vias: static IR drop fell from
3.32% to 2.38% on VDD and from 3.22% to 2.43% on VSS at the outbound FIFO
(sign-off's power and IR checks before and after the change, on the RTL of
commit ``9fee69c``). The new straps end below the fabric pins on the top edge.

Scan
~~~~

After the floorplan every flop without an asynchronous reset is replaced by
the scan flop of the same drive, with SE on ``scan_en``. The reset
synchronizers keep their flops and stay out of the chains. After the first
global placement, the flops of each clock are ordered as a serpentine over
5.4 um bands, cut into equal chains (eight on lclk, two on fclk, two on rclk)
and stitched from ``scan_in[i]`` to ``scan_out[i]``, each chain starting at
its end nearer the left edge. A chain whose last flop is a synchronizer's
first stage has that flop moved to its start. The design is then placed again,
driven by timing.

Spare cells
~~~~~~~~~~~

After the timing-driven placement, ``flow/spares.tcl`` makes the spare
groups (plan, "Spare cells"): on a 25 um grid over the rows, on a 12 um grid
over each control unit's cells, on a 5 um grid over the assembler's credit
and grant logic, and at any design cell still farther from a group than its
distance less 4 um. Each group's 16 cells and four tie-low cells are set
don't-touch, with their tie nets, and join no scan chain. After legalization,
and again after the repair of the clock tree stage, the same script adds a
group wherever a moved or added cell is out of reach. ``make spare-report`` runs
``scripts/spare_report.tcl`` on the final DEF: groups and their contents,
cells by type and region, the largest distance from a design cell to each
kind of spare, and every spare input tied and output unloaded.
``make test-spare-report`` shows it failing on a copy with one spare input
cut from its tie and on one with a group removed.

Clock trees
-----------

lclk enters at the notch corner. The five regional gates are resized to
ICGx5 and placed in a column within 10 um of the lclk pin, beside a root
buffer for the ungated branch. Each gate drives its own trunk to a tap buffer
at the centre of its flops, on M6 and M7 under a non-default rule of 0.16 um
width and double spacing. Below each tap the tree builder makes a leaf tree
of BUFx12 cells (``-clk_nets`` names the tap nets, wire values of M5,
``-max_skew`` 20 ps). fclk and rclk get their own trees.

The memories' clock gates are taken off before the tree is built, placed at
their memories' clock pins, and hung afterwards from taps of their own, with
delay cells towards a lead of 60 ps ahead of their registers. This halves the
hold buffers at the memory inputs, which need 50 ps of hold, while the memory
setup keeps more than 380 ps. A gate is slower than a buffer, so where no
delay cell is left to remove the lead is shorter (13 to 62 ps in r010, as
the clock-tree stage prints it on placement estimates; ``make clock-table``
measures it on the final layout). The branches are then balanced with
delay cells placed ahead of each gate, which also gives each gate enable its
latency back. The constraints are read again once the tree is built, so the
port budgets follow the mean clock arrival, and setup and hold are repaired
at both corners with a hold margin of 10 ps. ``scan_en`` is left free in the
repair, so shift paths get their hold repair too.

Routing and finishing
---------------------

Signals and clocks route on M1 to M7. Global routing runs, the timing is read
on its estimates and repaired, and global routing runs again. The stage stops
unless overflow is zero and setup WNS is above -40 ps, so detailed routing
starts only on a layout that can close. Detailed routing runs on
``NUM_THREADS`` threads. Between the second global route and the detailed route,
``flow/decaps.tcl`` fills free sites with decoupling cells beside the clock
drivers, along the memories and over the highest drop (plan, "Decoupling");
the cells are set firm, so later legalization leaves them. The finishing stage extracts the routed wires, writes and reads them
back as SPEF (the timer sees the extraction only that way), balances the
branches again, repairs setup and hold as an incremental change with the
touched nets routed again, then extracts that route and repairs setup once
more to a margin of 25 ps, and routes the changes again. The second round
exists because the first repair sees its own changes and the new delay cells
only through estimates: in release 1.2 the extraction after it read 27 ps
below the one before it, and the second round brought the worst setup back to
+16 ps. The margin is the release's 15 ps plus 10 ps, since the repair
stops at its margin and sign-off's extraction reads about 3 ps below the
flow's.

Every cell is placed and routed in LVT or SLVT. The ``vt-swap`` stage
(``flow/vt_swap.tcl``) then extracts the routed wires and moves cells one
flavour slower where their slack allows: first SLVT to LVT, whose swap saves
the most leakage for its delay, then LVT to RVT, each pass in rounds from the
most slack down (``vt_passes`` in the settings). After each round it takes
back every swap of that round on a path below 22 ps of setup at SS or 10 ps
of hold at FF, and on any driver beyond a slew or capacitance limit. The clock
trees, clock gates and spare cells keep their flavour. The stage writes its
swaps as ``vt_swap.tsv``, since the extraction drops the router's patches
from the database that it reads, and the ``shift-hold`` stage applies them to
the routed database. An RVT twin has its cell's footprint and pin shapes (the
swap stage checks both), so no wire changes.

The swap times hold with the functional constraints, in which ``scan_en`` is
0 and the scan inputs are not timed. The ``shift-hold`` stage
(``flow/shift_hold.tcl``) therefore reads the shift constraints on the swap
stage's extraction, repairs every shift hold path below 10 ps at FF with hold
buffers on the scan inputs, routes the changes, extracts again, and fails
unless shift hold, functional setup and functional hold all meet. Shift setup
at 100 MHz is left to sign-off. The ``final`` stage then fills the
rows with fill cells of every flavour, joins the supplies, and writes
``final.odb``, ``final.def`` and ``final.v``. The GDS is streamed from the
DEF with KLayout, with the platform's layer map and the memories as empty
cells.

The swap leaves the control units the slack that a metal fix needs. A
control register is a scan flop of the assembler, the link-maintenance
controller, the receive parser or the inbound queue's control, exactly as
``make unit-slack`` counts them, and a fix from the spare cells needs 35 ps
of setup there (plan, "Spare cells"). The stage reads each control
register's setup slack before its first round, and keeps every cell on a
path into a control register whose own slack is below 40 ps in its flavour.
After each round, a control register that has fallen below its slack before
the swap, or below 40 ps if that is less, gets the round's swaps taken back
on its worst path and on the drivers of that path's side inputs. If none of
them was swapped in the round, the round's swaps in its whole fan-in cone
are taken back, because the timer passes the worst input slew of a cell on
to its output, so a swap off the path still slows it. Each control register
thus ends the swap with at least its slack before it or 40 ps, whichever is
less, and a register with 35 ps or more keeps at least 35 ps. The stage
writes both slacks of every control register to ``vt_swap.control.tsv``.

The 5 ps between a fix's 35 ps and the swap's 40 ps are about what one
flavour step adds to a small gate at SS: at a 20 ps input slew and 2.9 fF,
``INVx1`` goes from 23.7 ps in LVT to 29.3 ps in RVT, ``NAND2x1`` from 27.9
to 34.5 ps, and ``INVx1`` from 20.0 ps in SLVT to 23.7 ps in LVT (the kit's
Liberty). A cell with less own slack than that would take its path below
35 ps with its own swap, so it is kept out at once rather than swapped and
taken back. The margin also covers the difference between the swap's
timing and the check below, which reads the final DEF in a session of its
own; in the trial of this stage on release 1.4's sources the two agreed
within 0.2 ps at every control register.

``make unit-slack`` runs ``scripts/unit_slack.tcl`` at SS twice: on
``finish.def`` with the swap stage's extraction, before the swap, and on
``final.def`` with the final extraction. Each run prints the percentiles of
each unit's setup slack and lists every control register below 35 ps with
its unit, slack and worst path (start point and end point), so that a run
record can name the cause, and writes every control register to
``unit_slack.finish.tsv`` or ``unit_slack.final.tsv``.
``scripts/unit_slack_compare.py`` then counts the registers below 35 ps by
unit before and after the swap, into ``unit_slack.log``, and fails on any
register that is below 35 ps after the swap but was not before it.
``make test-unit-slack`` shows the comparison failing on a copy of the
report before the swap in which one register has 20 ps. ``make signoff``
runs both targets.

The project's scripts measure what sign-off does not: insertion and skew per
region against 350 ps and 80 ps (``scripts/clock_report.tcl``, which writes
the trunk plan's table), the gated share and every gate enable's setup
against its own clock (``scripts/gating_share.tcl``), and the Vt mix and
utilization (``scripts/vt_share.tcl``). The clock report also prints each
memory clock pin's lead, the mean clock arrival of the flops of its branch
less the pin's own, with the worst hold slack into the inputs that the pin
clocks, and last the least lead with that hold path's start point, end point
and slack. Hold is judged at FF, so read the leads in the log of the fast
corner that ``make clock-table`` writes
(``build/layout/clock_report.fast.log``). ``make check-final`` runs these
scripts on the final DEF, and ``make test-final-checks`` shows each failing
on a bad input.

Checks
------

``make ci-flow`` runs the flow through global placement and then stops on any
of the following:

* a constraint that reads with a warning in either mode, such as a name that
  matches nothing;
* an endpoint that neither mode constrains, a flop's D input that the
  functional mode leaves unconstrained, or a scan flop's SI input that the
  shift mode leaves unconstrained;
* a supply pin that is not on its supply net, or a supply net whose shapes
  are not all connected;
* a floorplan or scan target that ``scripts/check_floorplan.tcl`` finds missed.

The constraint check runs in OpenSTA, the timer that sign-off uses, on the
placed netlist. ``make test-check-constraints`` runs it in shift mode on a
copy of the constraints that holds ``scan_en`` at 1 on the port, where the
kit's clock gates pass no rising edge, and passes only if the check fails
there.

The floorplan check reads a DEF and holds it, and the settings, to these
targets: the L's proportions, utilization over the L (50 to 65% once placed),
an empty notch, each port on its interface's edge and the PCS bytes in lane
order, supply pins on M9 alone, sixteen memories upright (R0 or MY) in facing
pairs flush with a die edge and in their regions, signal layers within M1 to
M7, and twelve chains of one clock each that cover every scan flop and end on
no synchronizer's first stage. Before legalization, cells over the notch are
only noted. ``make test-check-floorplan`` runs the check on
``tests/cases/macro_flipped.def``, which holds the floorplan's memories and
pins with one replay macro turned upside down, and passes only if the check
fails on that macro's orientation.

ECO on the routed database
--------------------------

A functional change to a released layout is made as an ECO on its routed
database, so that no released cell moves. The machinery stays in the tree for
the next ECO. It served release 1.1, whose change (four fabric credits per
priority) was made on the routed database of release 1.0 and has since been
folded into ``rtl/`` and ``tb/``. Release 1.1's patches, its configuration
``signoff/srio_port-credits.toml`` and its frozen table remain at the release
commit ``fe2105b``, from which ``make signoff-credits`` rebuilds it.

An ECO named ``NAME`` keeps its RTL and testbench changes as patches in
``eco/NAME/`` (``rtl.patch``, ``tb.patch`` and, if it needs them, extra bench
runs in ``bench_runs.txt``), and its own sign-off configuration in
``signoff/srio_port-NAME.toml`` with the same locked limits, a ``[frozen]``
table and its own goals. Every target takes ``ECO=NAME``:

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Result
   * - ``eco-sources``
     - the patched copy and its design file
     - ``build/eco_NAME/src/``, ``build/eco_NAME/design.json``
   * - ``eco-synth``
     - synthesis of the patched copy with the frozen script and settings
     - ``build/eco_NAME/synth/srio_port.synth.v``
   * - ``eco-patch``
     - the patch, from the released netlist and that synthesis
     - ``build/eco_NAME/patch/eco_patch.tcl``
   * - ``eco``
     - the ECO script on ``build/layout/final.odb``, then the GDS
     - ``build/eco_NAME/layout/``
   * - ``eco-check-final``, ``eco-image``
     - the project's own checks and the picture of the ECO layout
     -
   * - ``eco-frozen``, ``eco-frozen-check``
     - the frozen table's exceptions from the patch, and the check that the
       committed table still matches it
     - ``signoff/srio_port-NAME.frozen.toml``
   * - ``signoff-eco``
     - the patched sources and their synthesis, the ECO and its checks, scan
       shift simulation, unknown outputs, and the sign-off command
     - ``build/signoff/srio_port-NAME/``

The ECO script adds cells, so it changes the base layers. A fix after
tape-out changes metal only: it takes its gates from the spare groups of
release 1.2 (plan, "Spare cells") and reconnects them. An ECO whose folder
holds ``spares.tcl`` is such a fix, and ``make eco`` then runs the metal-only
stage below in place of the patch generator and the ECO script. Release 1.3
(``eco/errata/``) is the first. Its extra targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Result
   * - ``eco-spare-proof``
     - the spares patch written into the released netlist
       (``scripts/eco_spare_netlist.py``) and proved equal to the patched RTL
     - ``build/eco_NAME/spare_proof/``
   * - ``eco-estimate``
     - the spares chosen and connected, and the changed pins timed on
       placement estimates, without routing (about 25 s)
     - ``build/eco_NAME/estimate/``
   * - ``eco-spare-report``, ``test-eco-spare-report``
     - the spare report on the ECO layout, naming the used spares by group,
       and its failure on bad copies
     - ``build/eco_NAME/layout/spare_report.log``

For a spares patch, ``signoff-eco`` runs the spare report and its test in
place of ``eco-frozen-check``: the configuration's ``[frozen]`` table keeps
every base layer, and there are no exceptions to write.

The metal-only stage
~~~~~~~~~~~~~~~~~~~~

A spares patch is written by hand against the released netlist, in the spare
kinds: each gate names its kind and the nets on its inputs, and each moved pin
names a released cell's input and the net that it takes instead
(``eco/NAME/spares.tcl``). Inputs that a gate does not name stay on their
tie-low net. The released flops have an inverted output only, so a gate that
reads a register reads its complement, and the patch's logic is mapped on that
polarity. ``make eco-spare-proof`` proves the patched netlist equal to the
patched RTL before the layout is touched.

``flow/eco_spares.tcl`` then works on ``build/layout/final.odb``:

#. Check the patch: every kind is one of the group's, every net has a driver
   or is a gate of the patch, every moved pin is an input of a design cell,
   the gates form no loop and each has a load. A spare flop is refused: it
   needs a clock leaf and a scan connection, which no patch so far has needed.
#. Choose the spares: for each gate, feeders first, the free spare of its kind
   with the least sum of Manhattan distances to the drivers of its inputs, the
   spares of the gates that feed it and the pins that move onto it. A gate may
   name its group instead.
#. Reconnect: the used inputs leave their tie nets for the design's nets,
   each output gets a net of its own, and the moved pins join it.
#. Route the changed nets, tie nets included, incrementally, globally and in
   detail; check antennas and design rules.
#. Prove that every cell kept its master, place and orientation, write
   ``final.odb``, ``final.def``, ``final.v`` and ``spares_used.txt``, and
   report setup at SS and hold at FF through each changed pin on extracted
   wires.

No repair runs: setup and hold are met by the choice of spare and the route.
Gates that lose their loads stay where they are.

Finding the changed logic
~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` compares the
released netlist (``build/layout/final.v``) with the synthesis of the patched
RTL. Registers keep their RTL names through synthesis and layout, so the two
netlists share their state. The script gives every register, input port and
memory output the same random values in both netlists and simulates their
logic over many patterns at once. A register input, output port, memory input
or clock gate enable whose values differ between the two needs new logic, and
so does a register that only the new netlist has. From each of these the script
walks back through the new netlist, and copies a gate only when no net of the
released netlist carries the same values; otherwise it reuses that net. The
released gates that are left without a load are removed. The resynthesis
numbers its gates afresh, so comparing by function rather than by name keeps
the patch to the logic that the RTL change moves.

The comparison is a simulation, so a false match is possible in principle. The
script therefore simulates the patched netlist against the new one again with
other random values and stops on any difference, and the sign-off command's
equivalence check then proves the routed ECO netlist equal to the synthesis of
the patched RTL (``equiv``) and to the patched RTL (``rtl``).

The ECO script
~~~~~~~~~~~~~~

``flow/eco.tcl`` reads ``build/layout/final.odb`` and writes every database of
its own to ``build/eco_NAME/layout/`` (``eco_logic``, ``eco_routed`` and
``final``), so the released database stays as built. It runs these steps:

#. Bring in the patch: create its nets and cells, add each new register as the
   scan twin of its master with its clock pin on the leaf net of its reference
   register (the register of the same vector, so the same gated region and
   leaf buffer) and its scan enable on that register's, move the pins that the
   patch moves, and delete the cells that the patch leaves without a load and
   the nets that they leave empty. The synthesis that the patch comes from
   has no port buffers, so an input of a new cell that reads an input port is
   connected behind the port's buffer, as every released cell is. New
   registers are stored with their brackets escaped, as the released ones
   are.
#. Place: take out the fill, put each new cell at the mean position of the
   placed cells that share its nets (nets of more than 24 pins, such as
   resets, do not pull), lock every cell of the start, legalize, and unlock
   them. Only the new cells move.
#. Stitch: each new flop enters the chain of its reference register right after
   it. The script follows the reference's scan path through the buffers that
   repairs put on it to the next flop's SI pin (or ``scan_out``), feeds the new
   flop from that net and the next flop from the new one.
#. Route the changed nets globally: the wires of every net whose pins changed
   are dropped, and the incremental global route takes them and the new nets.
#. Repair on the global routes: setup and hold with every cell of the start
   marked don't-touch, so repairs only size new cells and add buffers, and no
   released cell is resized or moved; legalize the additions with the start
   locked; route incrementally, globally and in detail.
#. Repair again on extracted wires (written and read back as SPEF), and route
   what it changed.
#. Fill, join the supplies, check placement, antennas and design rules, and
   write ``final.odb``, ``final.def``, ``final.v`` and the list of added cells
   (``eco_added.txt``), then report timing on the extracted wires.

The hold repair uses a margin just under zero. With a margin of zero or more
the repair also pads every endpoint that meets hold narrowly, which on this
layout means hundreds of endpoints that the change never touched; in release
1.1 a trial with the release's margin of 10 ps added 725 buffers. Routing
runs on eight threads, as in the release. The ECO's sign-off configuration
compares the final layout with the released DEF under ``[frozen]``; the cells
that the patch removes are its only exceptions, written by
``make eco-frozen`` into ``signoff/srio_port-NAME.frozen.toml``, and
``make eco-frozen-check`` fails when that file no longer matches the patch.
