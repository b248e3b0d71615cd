2026-12-25 top-route-1
======================

The top's first pass past the clock tree, through make on the database of
2026-12-25-top-cts-4 (RTL of commit e0127f9): global route, then detailed
route, with no timing repair in either, and the ECO stage skipped, so that
the routing, final and GDS stages run on the real top once. Its timing and
violations are for the record.

Global route
------------

The first attempt kept the tree's non-default rules (252 clock nets). On
overflow the router dropped the rule from eight nets a round and routed
again, about nine minutes a round, and was stopped after four rounds::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk
   [INFO GRT-0102] Start extra iteration 1/5

The second attempt took the rules off first and then repaired on global-route
parasitics. Its repair_design printed no progress line in 18 minutes and was
stopped. The third, through make on commit 831702a, routes with five rip-up
rounds and no repair (8 threads, 1,824 s)::

   Layer   Resource   Demand    Usage   Overflow
   M2      1639467    763357   46.56%     23426
   M3      2695586   1122245   41.63%     11716
   M4      2478025   1233420   49.77%     37888
   M5      2531405    938635   37.08%      7125
   M6      2361367    976034   41.33%     36015
   M7      3138138    308943    9.84%      4178
   Total                                 120348

The rounds moved much of the horizontal demand onto detours (M3 from 29% to
42%, M5 from 18% to 37%), which brought the overflow from 393,225 (placement 8, no rounds) to 120,348
units and the slow-corner timing on global-route parasitics to -630.7 ps
setup (6,160 endpoints, stage registers into bank 3's write data over the
detours) and -201.8 ps hold with both corners loaded.

Detailed route
--------------

The first round alone is run. At 8 threads it had reached 30% of the die
with 48,939 violations after 22 minutes and 25 GB, and was stopped to run
again at 12 threads (make NUM_CORES=12) as a single round::

   Completing 50% with 85733 violations.
       elapsed time = 00:28:01, memory = 30648.09 (MB).
   Completing 70% with 119260 violations.
       elapsed time = 00:45:47, memory = 35585.80 (MB).

Memory grew by about 4 GB for each tenth of the die, so the round would
have needed more than the machine's 47 GB before its end, and it was
stopped at 70%. No routed database was written, and final, GDS and the
top's sign-off run did not run.

The top therefore cannot be detail-routed until its global route is
nearly free of overflow. The RTL of commit 9d750b8 takes a sixth to a third
off the overflow (2026-12-25-top-placement-9); the bank row's buses need
more than that, for example SRAMs turned so that their pins face the band.
