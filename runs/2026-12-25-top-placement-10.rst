2026-12-25 top-placement-10
===========================

The top placed through make on the frozen RTL (commit ab91b53, scripts of
commit d2f035e: 1.8:1 outline, 40 um bank channels, density 0.45), with
the partition's routed views, 8 threads. Synthesis 409 s, floorplan 39 s,
power grid 475 s, scan 191 s, placement 2,727 s.

::

   Synthesized: 100192 instances, 13395.3 um2 standard cells, 97478.8 um2 macros, scan adds 1375.1 um2
   Top rows: partitions 584.0 um, banks 451.0 um, stack 248.4 um high
   Die 586.170 x 326.700 um, core 584.010 x 324.540 um

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, ideal clocks
     - placement 8 (RTL e0127f9)
     - placement 9 (scratch, RTL 9d750b8)
     - placement 10
   * - core_clk WNS / TNS (endpoints)
     - -123.6 ps / -44.9 ns (699)
     - -50.9 ps / -4.1 ns (223)
     - -53.9 ps / -0.54 ns (33)
   * - cells, standard-cell area
     - 126,563
     - 125,651
     - 126,596, 16,430.5 um2
   * - overflow without rounds, adjustments 0.3 / 0.25 / 0.15
     - not measured
     - not measured
     - 216,249 (M2 111,468, M4 85,674, M6 18,612)

The worst paths are short but start late: mesh_out_ready[3] into the
mesh-out register's taken flag (10 levels, the pin's budget takes 400 ps of
the cycle), the allocator's group registers (15 levels) and mesh_in_ready
from its registers to the pins (7 levels, the pin's output budget). The
tracker's reservation does not appear among the worst twenty.

.. image:: ccm_top_placed_10.png

.. image:: ccm_top_congestion_placement10.png

Global route without rounds (scripts/grt_probe.tcl at the top's new
adjustments) leaves the overflow in the bank row and along the partitions'
north edges, as on placement 9; the make run's global route with up to 20
rounds follows the clock tree.
