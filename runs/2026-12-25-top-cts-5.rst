2026-12-25 top-cts-5
====================

The clock tree, its repair, and the new hold pass at the fast corner alone
(flow/scripts/cts_hold.tcl, commit ea3f552) on 2026-12-25-top-placement-10,
through make (8 threads). The tree stage took 1,532 s, the hold pass 269 s.
Each corner is then timed alone with placement parasitics.

::

   Macro clocks: partition pins 281.4 ps, port registers 331.8 ps behind them, registers' mean 599.5 ps
   Macro clocks: 1 delay cells at the root for 13.782367261974855 ps
   Macro clocks: registers' mean 624.4 ps
   [INFO RSZ-0046] Found 242 endpoints with hold violations.      (fast corner alone)
   [INFO RSZ-0032] Inserted 234 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-4 (placement 8)
     - this run (placement 10)
   * - core_clk setup, slow: WNS / TNS (endpoints)
     - -129.9 ps / -118.5 ns (2,096)
     - -81.6 ps / -0.47 ns (44)
   * - core_clk hold, slow
     - not reported
     - -17.3 ps / -0.56 ns (79, mesh input registers)
   * - core_clk setup and hold, fast
     - -28.1 ps; -20.5 ps (489)
     - met; met
   * - tx_fclk windows at the top's pins, both corners
     - +35.5 ps at slow
     - met at both corners
   * - core_clk latency, slow (report_clock_latency, partitions' views included)
     - latest register 748 ps
     - 454.9 to 689.0 ps (234.1 ps skew)
   * - core_clk latency, fast
     - not reported
     - 271.8 to 415.7 ps (143.9 ps skew)
   * - hold buffers, tree stage / fast pass
     - 6,216 / none
     - 6,571 / 234

The fast pass found the hold misses that the two-corner repair leaves and
mended them all: fast-corner hold is met after it. Setup at the slow corner
is now missed on 44 endpoints only, the worst three being mesh_in_data bits
whose input registers sit far from their pins (8 levels of port and repair
buffers), then mesh_in_ready's output paths.

Two misses remain that this stage does not mend. Hold at the slow corner
fails on 79 mesh input registers, whose clocks come 129 ps after the mean
arrival that their input budgets assume (capture 651.8 ps against 522.9 ps).
And the tree is not balanced to the specification's 100 ps of skew or 600 ps
of insertion: the partitions' own trees span 285 to 402 ps behind their
pins (the partition's routed latency report), and the top's registers
follow the partition pins' estimate plus the partitions' mean. Both are
left to the ECO stage and to a later tree (see the README).
