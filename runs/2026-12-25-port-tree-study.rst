2026-12-25 port-tree-study
==========================

The top's core_clk insertion cannot meet 600 ps while the partition's own
tree spans 277 to 384 ps behind its pin at the slow corner (285 to 402 ps
routed), because the top's stubs to the four partition pins take 216 to 306
ps. Three scratch runs of the partition's tree stage on its placed database
(4 threads, about 570 s each, then each corner timed alone) looked for a
cheaper tree without a change of floorplan.

.. list-table::
   :header-rows: 1

   * - Tree option
     - latency at slow (min / max)
     - latency at fast
     - core_clk setup at slow
   * - as built (clusters of 12 within 20 um)
     - 276.6 / 383.7 ps
     - 164.9 / 233.0 ps
     - -1.5 ps (1)
   * - -balance_levels
     - 276.6 / 383.7 ps
     - 164.9 / 233.0 ps
     - -1.5 ps (1)
   * - -balance_levels, clusters of 20 within 40 um
     - 272.5 / 382.9 ps
     - 160.2 / 228.1 ps
     - met

Neither option moved the spread. The earliest register is in the DAT header
queue next to the clock pin at the partition's north edge, and the latest is
a transmit lane's slot register at the south edge, 166 um away, so the
tree's branches to the south edge are not balanced against the short ones.
Not tried: a trunk of the partition's own that reaches the south edge before
it splits, and clock gates hung one level earlier. No setting was changed.
