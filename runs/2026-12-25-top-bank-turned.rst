2026-12-25 top-bank-turned
==========================

The bank SRAMs turned by R90, so that their pins face south into the band
and their buses leave on the vertical layers, which global route had left
three quarters free. Two scratch placements of the RTL of commit ceb77dd on
the 1.8:1 outline at a density of 0.45 (4 threads, not through make), with
the eight SRAMs abutted in one row centred under the mesh pins and each
moved east by whole sites until its pins stand on M5 tracks. The bank
SRAMs' supply bars then run north-south, and the core's M6 straps reach
them through stacked vias (a macro grid with only add_pdn_connect M4 to
M6), which check_power_grid passed. place_macro checks a turned macro's
outline as if it were not turned (MPL-0034), so the script placed them by
odb.

- Pairs: low and high half of each bank side by side, banks 0 to 3 west to
  east.
- Split: the low halves west of the middle (bank 3 outermost) and the high
  halves east of it, so that each half's read chain runs toward the middle,
  where the mesh-out pins are.

Each was judged by global route without rounds at the partition's layer
adjustments (scripts/grt_probe.tcl), against the scratch placement of
2026-12-25-top-placement-9 (RTL of 9d750b8, the pairs facing 30 um
channels).

.. list-table::
   :header-rows: 1

   * - Figure
     - facing pairs (placement 9)
     - turned, pairs
     - turned, split
   * - core_clk WNS / TNS placed (endpoints)
     - -50.9 ps / -4.1 ns (223)
     - -65.6 ps / -8.7 ns (450)
     - -58.4 ps / -8.8 ns (443)
   * - overflow M2 / M4 / M6
     - 134,247 / 147,543 / 25,520
     - 307,640 / 126,553 / 75,561
     - 256,877 / 115,066 / 58,040
   * - total overflow
     - 307,422
     - 510,032
     - 430,074
   * - horizontal gcell overflow, y 261 to 327 um / 163 to 196 um
     - 41,570 / 7,813
     - 43,405 / 19,292
     - 33,801 / 19,751

.. image:: ccm_top_congestion_turned.png

Turned, the SRAMs' buses no longer cross the SRAMs on M6, but the band
right below the row now takes every pin's wire, the write multiplexers and
the buses that run along them: the 10 um under the row carries 89 mm of M2
and 66 mm of M4 (route guides, scripts/guide_demand.py), against a
capacity of about 52 and 58 mm over the row's width at those adjustments. M2 demand rose from
48% to 58% of its tracks. The band along the partitions' north edges also
filled, which the timing-driven placement moved by chance as much as by
the change. Neither variant was kept, and the top keeps its facing pairs.
The RTL differs from placement 9's in the reservation alone, which lies
outside the bank row.

Not tried: the turned row with a low-density strip under it.
