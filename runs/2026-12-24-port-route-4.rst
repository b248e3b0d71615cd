2026-12-24 port-route-4
=======================

``make NUM_CORES=8 port`` from synthesis to the routed views, on the RTL of
commit 3cc0284: the DAT header queue takes a done line's header from a
register, so up_dat_ready no longer reaches its row gates, the queues choose
their next head without the other level's ready, and the transmit link
allocates one-hot. The flow adds the scan restitch after the clock tree
(chains taken leaf by leaf) and supplies connected at each stage's end.

The restitch did what it was for, and the placement and tree were the best
so far. Global routing then took the DAT header queue's clock far out of
balance, and the routed partition is worse than 2026-12-24-port-route-3.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - port-route-2 / -3
     - this run
   * - placement, core_clk setup WNS
     - -45.6 ps after the tree
     - -1.4 ps (1 endpoint)
   * - clock tree, leaf changes along the chains
     - 13,810
     - 1,872 (188 dead scan buffers removed)
   * - clock tree, hold endpoints before repair / hold buffers
     - 10,551 / 9,535
     - 3,568 / 2,835
   * - after the tree, setup / hold WNS
     - -45.6 / -36.3 ps
     - 0 / -0.8 ps (fast -5.8)
   * - global route: wire, M2 / M3 use
     - 590,162 um, 53.8% / 58.9%
     - 710,098 um, 60.5% / 65.9%
   * - global route, setup / hold WNS
     - -54.0 / -14.8 ps
     - -562.6 / -383.2 ps
   * - core_clk latency, max (slow)
     - 397 ps after the tree
     - 859 ps at u_ingress/u_dathdr_queue/g_row[31] after routing
   * - detailed route
     - 0 violations, 475,114 um
     - 0 violations in 2 h 1 min (8 threads), 596,982 um
   * - extracted, setup / hold WNS (slow)
     - -33.5 ps / met
     - -339.6 / -240.5 ps

Every failing path starts or ends in the DAT header queue, whose row
flops are clocked up to 460 ps later than after the tree. The fast-corner
clock path to u_ingress/u_dathdr_queue/g_row[31].row_q[62] on the
extracted database shows where:

::

     4   57.7   19.5   32.6  298.5 ^ clkbuf_0_u_ingress/u_dathdr_queue/g_row[31].row_clk/Y (BUFx16f_ASAP7_75t_L)
     2   16.0   51.2  313.9  612.4 ^ clkbuf_2_3_0_u_ingress/u_dathdr_queue/g_row[31].row_clk/Y (BUFx12_ASAP7_75t_L)
                             -47.9   slack (VIOLATED)

The first buffer under the row gate drives 57.7 fF, and the routed wire to
the next level of that row's tree costs about 280 ps. The tree builder
balanced the row's spread flops on M5 estimates, the routed net is far
slower, and the registered push (now fed from the open-line queue) added
wiring around the 64 rows (global-route wire +20%). The next run must keep
each row's flops together (a region per queue or a tighter cluster
diameter under gates), and judge the tree again at global route before
detailed routing.

The extracted figures are the final stage's own one-corner timing. The
sign-off run on this database (``--record``, started at the end of the
session) showed the same misses and one more cause: 433 pins over the 0.32
ns slew limit at SS, worst 1.272 ns at the DAT header queue's row inputs,
so the queue's broadcast write data is also under-buffered after routing.
It ended in SIGNOFF FAIL with 21 groups passed: structure, crossings,
equiv, gatesim (20 of 20, with the bench's new reset start), sdc,
exceptions, ir, power (14.44 mW), drc and lvs among them. Failed: slack,
clocks (core_clk port skew 127.6 ps against 44.4, clock slew at the
queue's rows), electrical, mutants (25 of 30) and rtl (2,118 registers
differ from the RTL while equiv with the synthesized netlist passes; not
yet read). runs/signoff.csv holds its figures.
