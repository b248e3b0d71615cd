2026-12-23 port-placement
=========================

ccm_port on the RTL of 19:10, its outline sized from its own netlist. This
is the placed partition that the top's abstract is written from.

::

   Synthesized: 55453 instances, 8563.2 um2 standard cells, 0.0 um2 macros, scan adds 1198.0 um2
   Core area target 20045.3 um2 ((8563.2 + 1198.0) um2 x 1.15 / 0.56)
   Die 124.794 x 165.780 um, core 122.634 x 163.620 um
   Scan: 17744 flops swapped, 13 synchronizer first stages kept

Every core_clk, rx_fclk, tx_clk and ring_clk path meets setup with ideal
clocks. The worst core_clk paths start at bus inputs that arrive 400 ps
into the cycle (up_dat_ready into the staging output register, 8 levels,
+13.6 ps) and in the transmit link's flit choice (pick_type to the CRC
register, 16 levels, +26.4 ps).

::

   clock      check     wns_ps       tns_ps    failing
   core_clk   setup        0.0          0.0          0
   tx_fclk    setup      -18.8       -773.4        119

   cells 58861
   cell_area_um2 9964.7
   core_area_um2 20065.4
   utilization_pct 49.7

The transmit window is timed on the coincident edge, as the report of one
bit shows: setup is required 120 ps after the tx_fclk fall at 0, less the
30 ps uncertainty, and hold 120 ps before it.

::

   clock tx_fclk (fall edge)                      0.0
   clock uncertainty                            -30.0
   output external delay                        120.0
   data required time                            90.0
   data arrival time                            108.8
   slack (VIOLATED)                             -18.8

   clock tx_fclk (fall edge)                      0.0
   clock uncertainty                              8.0
   output external delay                       -120.0
   data required time                          -112.0
   slack (MET)                                  172.7

With ideal clocks the data carries the launch flop's clock-to-output, its
QN inverter and the port buffer, while tx_fclk carries nothing. Once the tree
is built, tx_fclk gains the inverter and its own port buffer on the same
tx_clk leaf, which is about what the window is short by here. The inverter
after QN is there because the scan flop has no Q output.

.. image:: ccm_port_placed.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - SLVT share of placed cells
     - 17.6% (limit 32%)
   * - Placement density overflow
     - 0.099
   * - Routing overflow estimate
     - 0.56, 10 tiles (0.02%)
   * - Wall time, synthesis to abstract
     - 10 min (placement 391 s, 1.6 GB)

``signoff run --early`` on this database passes lock, placement (taps),
constrained, exceptions and sdc. Not run: clock tree, routing, extraction
and the sign-off checks after them. Hold is not judged with ideal clocks.
