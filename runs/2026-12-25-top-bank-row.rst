2026-12-25 top-bank-row
=======================

Two experiments on the bank row's congestion, each a placement of the top
in a scratch checkout on the 1.8:1 outline at a density of 0.60 (4 threads,
not through make), judged by global route without extra rounds
(scripts/grt_probe.tcl) against the density-0.60 placement of
2026-12-25-top-placement-8.

- North strip: the bank row 18 um lower, so that a 20 um strip of top rows
  and all horizontal layers runs north of the SRAMs, under the mesh pins.
- Read multiplexer order: the same strip, and the data buffer's read
  multiplexer written to OR the banks from bank 3 down to bank 0. With the
  old order the chain began at bank 0, so synthesis joined banks 0 and 1
  first and placement put the last gate in bank 1's channel: bank 3's data
  crossed two back-to-back SRAM pairs to reach it, and the result crossed
  one pair back to the slots west of bank 0's channel.

.. list-table::
   :header-rows: 1

   * - Slow corner, ideal clocks
     - density 0.60
     - north strip
     - north strip and read order
   * - core_clk WNS / TNS (endpoints)
     - -83.8 ps / -11.1 ns (649)
     - -68.0 ps / -18.8 ns (771)
     - -68.3 ps / -11.8 ns (743)
   * - overflow M2 / M4 / M6
     - 225,916 / 238,189 / 40,359
     - 228,159 / 232,794 / 44,674
     - 186,389 / 193,648 / 36,132
   * - data buffer's horizontal wire above y 250 um
     - not measured at this height
     - 513.0 mm
     - 479.6 mm

The strip moved the congestion with the SRAMs: the rows north of them
cleared (y 294 to 327 um, 11,957 to 2,511 gcell units) and the rows at and
below their south edges filled by as much (y 229 to 294 um, 31,728 to
41,565), so the overflow is the bank traffic itself and not a
lack of tracks at the die's edge. The strip was not kept. The new order
took a fifth off the overflow and is in the RTL (commit 9d750b8); the top
bench passes 10 of 10 on it.

Not tried: SRAMs turned so that their pins face the band, which would move
the bank traffic onto the vertical layers; the write side, where each
port's head register feeds all eight SRAMs.
