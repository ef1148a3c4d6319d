r002: first routed layout and timing sign-off
=============================================

The flow was carried from placement through the clock trees, routing and
finishing to a GDS, on the RTL of the working tree at about commit
``974d918`` with part of the receive-unit fixes of ``1549077``, with eight
threads for routing. Timing sign-off (``signoff run --only timing``) then ran
on its final DEF.

Five runs decided the flow:

- With the memory clock pins on the register leaves, hold repair needed 7,139
  buffers. The memories now hang from their own taps, about 60 ps ahead of
  their registers, which brought it to about 3,600. Setup into the memories
  keeps more than 380 ps.
- Global routing overflowed by 152 tracks on M6 over the inbound FIFO. Each of
  the 128 write-mask pins had its own tie cell wired across the macro. Ties
  are now merged six to a cell, and overflow is zero. Later netlists gave
  one-track overflows, which a layer adjustment of 0.1 cleared.
- The first post-route timing had no wires: extraction reaches the timer only
  through a SPEF written and read again, and the SDC had been read before any
  parasitics, so the mean-arrival reference pins were off. With both fixed, the
  spread between branches fell from 50 ps to 14-24 ps.
- The first timing sign-off failed ``parasitics`` on ten trunk nets that shared
  their delay cell's name. They were renamed.
- The trunk's non-default rule was not honoured at double width, which M6 and
  M7 do not have. A width of 0.16 um, the next legal step, is.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router markers
     - Area um2
   * - clock tree (estimated wires)
     - >= 0
     - 0
     - +7 ps
     - 
     - 
     - 17,580
   * - global route
     - +11.6 ps
     - 0
     - +8.4 ps
     - 0
     - 
     - 17,722
   * - finish (extracted)
     - +8.4 ps SS
     - 0
     - +10.4 ps FF
     - 0
     - 307
     - 17,808 (55.1% of the L)
   * - timing sign-off
     - +21.8 ps
     - 
     - +10.1 ps
     - 
     - 
     - 

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 434 s
   PASS  parasitics   3 of 3 items passed, 436 s
   PASS  slack        42 of 42 items passed, 437 s
   PASS  corners      11 of 11 items passed, 437 s

Clock insertion on lclk was 287 ps at the latest flop (mean 258 ps) with
17.4 ps of skew over all six branches, and 150 ps with 4.3 ps on fclk. 85.6%
of lclk flops sit behind the five regional gates, and the worst gate enable
has 65.7 ps of setup slack against its own clock. SLVT is 3.3% of cells.

The router left 307 markers: 276 between the PCS pins and the notch, which it
counts as an obstruction, 20 M8 and M9 strap spacings, 9 M5 pin-to-strap
spacings and 2 M2 rail ends. The DRC, LVS, power, IR and function checks of
sign-off were not run on this layout, and the final netlist was not yet proved
equal to the RTL.
