r003: first whole sign-off
==========================

The flow was rebuilt from synthesis to GDS on commit ``33bbf21``, with the
floorplan and grid changes that cleared the router's markers, and the whole
sign-off ran once on the result (``signoff run signoff/srio_port.toml``, both
modes, SS, TT and FF).

Before the run, the router's checker left 307 markers on the layout of r002.
The M8 and M9 straps stood 0.32 um apart where the spacing table needs
1.0 um, some top-edge pins sat in M5 strap columns, two M2 rails ended too
close at the notch, and 276 markers lay between the PCS pins and the notch,
which the router counts as an obstruction (sign-off's routing check does not
count these, as a run on that layout showed). The straps are now 1.0 um apart,
pins use only free tracks, the core beside the notch's right edge starts
0.27 um in, and the notch-edge pins are on M3 and M2, 0.036 um inside the
die. The final layout has no router marker, and sign-off's routing check
passes.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, equiv, macros,
         crossings, lvs, rtl, electrical, parasitics, corners, slack,
         routing, power, drc
   OPEN  bench        16 of 17 items passed
   FAIL  gatesim      21 of 24 items passed
         fail final/test=lreset: ... pcs_tx_kind a while pcs_link_up is low
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.3206 % (at most 3), 23.2 mV at u_ofifo.u_bank_high.u_macro (101.94, 150.048)
         fail drop/VSS: 3.2183 % (at most 3), 22.5 mV at u_ofifo.u_bank_high.u_macro (101.94, 150.048)
   ERROR coverage, mutants: the admission run does not pass with no mutant on

Timing met in both modes: the worst setup slack was +17.5 ps (func, SS) and
the worst hold slack +10.9 ps (FF). The project's scripts on the same layout
measured lclk insertion 289 ps with 22.9 ps of skew, fclk 149 ps with 2.9 ps,
85.6% of lclk flops behind the five gates with the worst enable at +65.6 ps,
5.1% SLVT and 55.0% utilization over the L. The scan shift simulation passed
on all twelve chains of the final netlist.

The misses and their causes:

- ``admission`` (bench and both netlists) is the open admission case LP-3:
  the fabric has one ordered stream for all priorities.
- Coverage and mutants cannot run while that run fails. On a copy of the
  bench without it, lines were covered to 99.7% and branches to 99.1%, and
  24 of 30 mutants were caught (bar 26), 18 of 20 in control logic.
- ``lreset`` fails on the routed netlist alone. The synthesized netlist passes
  it, and the routed netlist is proved equal to the RTL, so the fault lies in
  simulating the routed netlist with its clock tree and balancing delay cells.
  The cause was not diagnosed.
- IR drop is 0.3 points over the limit at the outbound FIFO's register file on
  the top edge. The drop lies in the register files' own supply: their M4
  straps join the grid only where the core's M5 straps cross them, and over
  each upper bank only one VDD and one VSS strap crosses. The drops follow the
  number of crossing straps (3.32% and 3.16% at the upper banks, 2.71% and
  2.43% at the lower ones, at most 0.95% at the larger memories). A macro grid
  of dense M5 straps over the register files is the next step and has not
  been tried. Each register file draws about 4.8 mW by its Liberty data plus
  the specified 1.0 mW, which sign-off adds on top.
