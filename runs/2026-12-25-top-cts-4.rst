2026-12-25 top-cts-4
====================

The clock tree and its repair on 2026-12-25-top-placement-8 through make
(commit 741d78e's scripts, RTL of commit e0127f9, partition views with the
rewritten tx_fclk arc of commit 2550f88, 8 threads, 1,673 s). Each corner is
then timed alone with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-3 (2:1, placement 5)
     - this run (1.8:1, placement 8)
   * - core_clk setup, slow: WNS / TNS (endpoints)
     - -317.3 ps / -146.7 ns (1,985)
     - -129.9 ps / -118.5 ns (2,096)
   * - core_clk setup, fast
     - -31.1 ps (2)
     - -28.1 ps (36, mesh_out_ready)
   * - core_clk hold, fast
     - -1.5 ps (1)
     - -20.5 ps (489, spare entry into the mesh-out register)
   * - tx_fclk window at the top's pins, slow
     - -390.5 ps
     - +35.5 ps
   * - partition pins / registers' mean (the script's estimate)
     - 258.4 / 614.0 ps
     - 281.1 / 670.2 ps (79 ps of delay cells at the root)
   * - hold buffers
     - 5,706
     - 6,216

The transmit window now reads as in the partition alone (+52.4 ps there):
the rewritten view gives tx_fclk its real 192 ps from tx_clk. The worst
setup paths are the data buffer's write requests into the SRAMs' write
data (11 to 13 levels) and mesh_out_ready, which commit 44339fa has
changed since. The hold misses at the fast corner are the mesh-out spare
entry, whose gated clock reaches its flops after the output register's.
Hold repair ran with both corners loaded and did not see them.

Insertion is over the specification's 600 ps. The script balances the
registers to the partition pins' estimated arrival plus the partitions'
332 ps, and the taller outline raised the pins' estimate from 258 to
281 ps, so the registers' mean went to 670 ps. The slow corner timed alone
reads the partition pins at 187 ps and the latest register at 748 ps;
why the script's estimate of the pins differs by 94 ps was not examined.

Not run on this tree: global route with repair (see
2026-12-25-top-route-1).
