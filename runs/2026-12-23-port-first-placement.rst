2026-12-23 port-first-placement
===============================

The first synthesis of the complete ccm_port RTL, with LANE_FIFO_DEPTH at
its default of 4, and its placement. It decided the partition's outline
for the first top floorplan and showed where the RTL was too deep.

Synthesis gave 89,008 cells and 11,979 um2 (5,400 um2 of it flops),
against the 26,000 cells that the plan expects. Most of it was in the DAT
header queue (35,711 cells, 64 entries of 104 bits with their read
multiplexer) and the transmit link (20,669 cells). SLVT cells were 29% of the
netlist.

::

   Synthesized: 89008 instances, 11979.3 um2 standard cells, 0.0 um2 macros, scan adds 1348.8 um2
   Core area target 27370.2 um2 ((11979.3 + 1348.8) um2 x 1.15 / 0.56)
   Die 145.476 x 193.320 um, core 143.316 x 191.160 um
   Scan: 18444 flops swapped, 58 synchronizer first stages kept

Placement missed core_clk by 43 ps, just inside the 5% margin of the period
that we allow before the tree (44 ps):

::

   clock      check     wns_ps       tns_ps    failing
   core_clk   setup      -43.0     -25721.0       2639
   tx_fclk    setup      -47.4      -7431.0        248

   slack_ps depth  startpoint -> endpoint
      -43.0    22  u_tx_lanes/full_gray_q[1]$_SDFFE_PN1P_/QN -> u_tx_link/pick_hdr[80]$_DFFE_PP_/D
      -38.1    11  down_ans_valid -> u_tx_link/answer_store[0][31]$_DFFE_PP_/D

The worst paths ran from the transmit FIFO's synchronized full pointer
through the flit choice into the header register, 22 cells deep, and from
the down-bus answer valid, which arrives 400 ps into the cycle, into the
answer store. Both went back to the RTL. The tx_fclk misses are the
zero-cycle transmit window timed with ideal clocks, where tx_fclk has none
of the inverter and port buffer delay that it gets from the tree.

.. image:: 2026-12-23-port-first-placement.png
   :width: 400

The picture shows cells coloured by unit: receive lanes blue, receive link
purple, ingress green, transmit link orange, transmit lanes red, ring node
teal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis
     - 108 s
     - 0.6 GB
   * - floorplan
     - 15 s
     - 0.9 GB
   * - power grid
     - 68 s
     - 1.7 GB
   * - scan
     - 55 s
     - 1.1 GB
   * - placement
     - 1,079 s
     - 2.0 GB

Not run: clock tree, routing, extraction and every sign-off check after
placement. Hold was not judged, since clocks are ideal.
