r001: first synthesis and placement of the whole design
=======================================================

The first synthesis of the complete RTL counted the cells of each unit, to
set ``WINDOW_DEPTH`` and size the outline. It ran on the working tree while the
transmit unit was being finished (between commits ``918b9bb`` and
``afc7c23``), with four threads, and was taken through the floorplan, power
grid, scan swap and stitch, and both placement stages.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Logic um2
     - Macros
   * - ``u_tx``
     - 19,101
     - 4,541
     - 2,824.5
     - 4
   * - ``u_iq``
     - 12,318
     - 2,973
     - 1,778.3
     - 8
   * - ``u_ofifo``
     - 3,897
     - 1,198
     - 605.2
     - 2
   * - ``u_ififo``
     - 3,915
     - 1,196
     - 599.2
     - 2
   * - ``u_rx``
     - 3,299
     - 652
     - 467.8
     - 0
   * - ring node, configuration, status and counters
     - 2,159
     - 686
     - 334.8
     - 0
   * - top, reset synchronizers, gates, fabric ports
     - 1,048
     - 32
     - 73.9
     - 0
   * - total
     - 45,737
     - 11,266
     - 6,679.9
     - 16

The planned 50,000 cells is an estimate, and ``WINDOW_DEPTH`` already sits at
its upper bound of 31, which is the setting nearest to it. The window is left
at 31. The design is about 9% below the estimate, and no logic was added to
reach a size.

Cell area at scan-flop size was 7,501 um2, 25% above the architecture's first
estimate of 6,000 um2, so the L came out about 10% larger: H = 164.16 um,
W = 246.24 um, notch 98.496 x 82.08 um, 32,338 um2 over the L, 52.1% at the
floorplan and 53.2% after placement. SLVT was 7.3% of cells.

Placed timing at the slow corner with ideal clocks, scan flops, 5% OCV and the
uncertainties:

.. code-block:: text

   max_delay/setup group lclk
   u_tx.u_sender.crc_q[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  743.52  698.02   45.50 (MET)
   max_delay/setup group fclk
   s_axis_tready (output)                470.00  274.44  195.56 (MET)
   max_delay/setup group rclk
   u_ring.out_data_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 4816.28 2786.05 2030.23 (MET)

Hold at the fast corner was not repaired at this stage (680 endpoints, worst
-13.5 ps, mostly memory inputs with their 50 ps hold time); it is left to the
clock-tree stage. The worst lclk path is the CRC-16 update of the transmitter,
one of the two paths that the architecture fixes to one cycle.
