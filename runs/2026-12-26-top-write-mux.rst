2026-12-26 top-write-mux
========================

Two floorplan changes against the bank row's overflow that
2026-12-26-top-grt-20 traced to the ports' staged halves and the read chain
crossing the back-to-back SRAM pairs, where only M6 runs east-west:

- the data buffer's write multiplexers (one OA222 and one OAI21 per data
  bit, 1,024 cells a bank, found from the SRAMs' wd_in pins) are set in rows
  of the band under their bank's channel by flow/scripts/write_mux_place.tcl,
  FIRM through global placement and free again after detailed placement;
- a 10 um strip without rows lies between the SRAMs' north edge and the
  north strip (bank_route_gap), so that every layer carries the row's
  east-west buses there. The band gives up the 10 um.

Global placement's fences (dbRegion, EXCLUSIVE) were tried first and failed:
the placer counted most of each fence as fixed area and stopped::

   [INFO GPL-0019] Utilization:                   798.133 %
   [ERROR GPL-0301] Utilization 798.133 % exceeds 100%.

Three scratch placements (6 threads) on the scan database of placement 10's
netlist, then make from the floorplan on the chosen one (8 threads, which
gave the same placement as the scratch run at 6). Overflow is global route
without rip-up rounds (scripts/grt_probe.tcl), slow corner, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Placement
     - core_clk WNS / TNS (endpoints)
     - overflow, no rounds (M2 / M4 / M6)
   * - 10 (2026-12-25-top-placement-10)
     - -53.9 ps / -0.54 ns (33)
     - 216,249 (111,468 / 85,674 / 18,612)
   * - multiplexers in 30 rows, no strip
     - -54.9 ps / -1.08 ns (72)
     - 349,183 (192,172 / 115,475 / 41,321)
   * - multiplexers in 30 rows, strip
     - -49.8 ps / -3.30 ns (174)
     - 363,432 (194,442 / 124,764 / 43,729)
   * - multiplexers over 86 rows, strip (placement 11, make)
     - -38.1 ps / -0.16 ns (11)
     - 210,780 (106,537 / 74,142 / 28,257)

In 30 rows (8 um) the multiplexers drew the trunks of all 1,024 staged bits
into one strip of the band under the SRAMs, which overflowed horizontally
(Max H 114 and 87 against 45). Spread over 86 rows (23 um), three bits of
each SRAM a row, the trunks run at different heights. Without rounds the
router still crosses the SRAM pairs rather than use the strip above them.

.. image:: ccm_top_placed_11.png

.. image:: ccm_top_congestion_placement11.png

With 20 rip-up rounds, the same global route as the flow's but on the
placed databases without the clock tree (scripts/grt_probe.tcl with the
rounds raised, one thread), the strip and the spread multiplexers leave
almost nothing, against 64,487 units on placement 10 with its tree
(2026-12-26-top-grt-20):

.. list-table::
   :header-rows: 1

   * - 20 rounds
     - overflow (M2 / M3 / M4 / M5 / M6 / M7)
     - Max H / Max V
     - run time
   * - multiplexers in 30 rows, strip
     - 2,049 (181 / 280 / 455 / 252 / 696 / 185)
     - 18 / 18
     - 11,733 s
   * - multiplexers over 86 rows, strip (placement 11)
     - 711 (106 / 61 / 239 / 23 / 256 / 26)
     - 14 / 10
     - 9,528 s

Placement 11's 711 units lie in the two western bank channels and along
their mouths in the band, vertical and horizontal alike:

.. image:: ccm_top_congestion_rounds20_placement11.png

The tree stage on placement 11 (make, 1,089 s, then the fast-corner hold
pass in 240 s), each corner alone with placement parasitics:

.. list-table::
   :header-rows: 1

   * - After the tree
     - 2026-12-25-top-cts-5 (placement 10)
     - placement 11
   * - core_clk setup at slow
     - -81.6 ps (44)
     - -21.0 ps / -0.57 ns (65)
   * - core_clk hold at slow
     - -17.3 ps (79)
     - met
   * - core_clk setup and hold at fast
     - met
     - met
   * - core_clk latency at slow
     - 455 to 689 ps
     - 449 to 702 ps (253 ps skew)

Insertion and skew stay over the specification's 600 ps and 100 ps, as
before; see 2026-12-26-port-tree-trunk for the partition's share.

The flow's global route of placement 11 with its tree and the same 20
rounds (make, 10,441 s, 7.0 GB) ends with 1,567 units::

   Layer   Resource   Demand    Usage    Overflow
   M2      2335600    971022   41.57%       235
   M3      3239177   1279565   39.50%        97
   M4      2769622   1252351   45.22%       613
   M5      2841417    887868   31.25%        46
   M6      2605819    832525   31.95%       533
   M7      3598440    246718    6.86%        43
   Total                                  1567

   core_clk   setup     -746.0   -1573362.5       8598
   core_clk   hold      -346.3    -150122.7       3277

Timing on global-route parasitics, both corners loaded and no repair in
the stage, is far off the tree stage's: the worst paths are five to seven
levels long, from the tracker's completion address into the mesh
interface's staging registers, from a staged half into bank 3's write data
and from mesh_in's header register into the port stages. Repair is left to
the ECO stage on extracted parasitics after the detailed route, which was
started on this database and had not ended when this was written.
