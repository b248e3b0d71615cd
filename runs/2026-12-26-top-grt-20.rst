2026-12-26 top-grt-20
=====================

The global route stage of make on the database of 2026-12-25-top-cts-5
(placement 10, RTL of commit ab91b53, scripts of commit f6c05fc), with the
top's settings of 0.3 on M2, 0.25 on M3, 0.15 above and up to 20 rip-up
rounds, no repair. It ran single-threaded in the router for 13,875 s
(7.0 GB); the first rounds took about two minutes, the last ones over 30.

::

   Layer   Resource   Demand    Usage    Overflow
   M2      2314364   1058039   45.72%      7444
   M3      3230503   1469207   45.48%     10989
   M4      2764061   1266501   45.82%     10977
   M5      2842611   1047019   36.83%      8192
   M6      2601166    859667   33.05%     22764
   M7      3598440    426374   11.85%      4121
   Total                                 64487

   core_clk   setup    -2675.3   -3046015.5      10151
   core_clk   hold      -794.8    -655822.4       6157

.. image:: ccm_top_congestion_grt20.png

Of the 64,487 units, 38,459 lie in the bank row (y 261 to 327 um), and the
rest spread along the band, which the detours fill. Setup on global-route
parasitics is 2.7 ns short, on paths into the banks' write data over the
detours. The route was not taken further: a detailed route of a global
route with this overflow ran out of memory before (2026-12-25-top-route-1).

The cause was found on the placement by counting the nets that cross a
back-to-back SRAM pair inside the bank row. Across the pair of bank 0's
high and bank 1's low SRAM, 1,378 nets have pins on both sides and none
below y 270 um. 417 are the banks' read chain (SRAM outputs into the next
bank's OR terms) and 740 are repair buffers of the ports' staged halves:
each staged bit has a sink in the write multiplexer of every bank, the
multiplexers sat in the channels next to the SRAM pins, and the buffer
trees ran from channel to channel through the row. An SRAM leaves only M6
east-west, about 400 tracks over its 46.8 um. The fix is in
2026-12-26-top-write-mux.
