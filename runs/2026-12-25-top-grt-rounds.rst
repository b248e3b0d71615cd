2026-12-25 top-grt-rounds
=========================

Global route of the scratch placement of 2026-12-25-top-placement-9 (RTL of
commit 9d750b8, 1.8:1 outline, facing bank pairs with 30 um channels), with
lower layer adjustments and ten rip-up rounds (4 threads, 2,521 s, 4.3 GB),
to see whether the top's overflow can be routed away at all before more
floorplan work. The adjustments were 0.3 on M2, 0.25 on M3 and 0.15 on M4
to M7, against the partition's 0.5, 0.35 and 0.25. The top's own cells
stand at about 30% of the core beside the partitions, so their pins take
far fewer of the tracks than in the partition, whose adjustments the top had
copied. Without rounds, the lower adjustments alone took the overflow from
307,422 to 219,796 units::

   Layer   Resource   Demand    Usage    Overflow
   M2      2313872    853269   36.88%       854
   M3      3230237   1146523   35.49%      2069
   M4      2763744   1160183   41.98%      2859
   M5      2842446    755867   26.59%      1909
   M6      2601177    819220   31.49%      4235
   M7      3598440    188138    5.23%      1129
   Total                                  13055

.. list-table::
   :header-rows: 1

   * - Run
     - adjustments
     - rounds
     - overflow
   * - 2026-12-25-top-route-1 (placement 8)
     - 0.5 / 0.35 / 0.25
     - 5
     - 120,348
   * - placement 9, probe
     - 0.5 / 0.35 / 0.25
     - 0
     - 307,422
   * - placement 9, probe
     - 0.4 / 0.3 / 0.15 to 0.2
     - 0
     - 219,796
   * - placement 9, this run
     - 0.3 / 0.25 / 0.15
     - 10
     - 13,055

.. image:: ccm_top_congestion_rounds10.png

The band between the partitions and the bank row is clear (39 units of
horizontal gcell overflow left along the partitions' north edges). What is
left lies in the bank row: 13,026 units at y 261 to 327 um, in and around
the three eastern 30 um channels, 5,088 of them vertical. Each channel
carries the four ports' write data up from the band and its bank's read
data down, through 30 um of M3, M5 and M7. The rounds slowed from about two
minutes each to about four.

Following: the top's settings take these adjustments with up to 20 rounds,
and the bank channels widen to 40 um (commits 7572a3a and d2f035e). The
detailed router has not been run on such a route yet.
