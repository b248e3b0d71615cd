2026-12-26 top-outline-16
=========================

2026-12-26-top-grt-timing found the band between the partitions and the
bank row short of east-west tracks: the 20 rounds cleared the overflow by
sending nets out of their rows, which cost 641 ps of setup and 453 ps of
hold. This run asks whether a taller band alone removes the detours. It is
a scratch run: the committed outline stays 1.8:1.

The top's settings were changed in a scratch checkout of commit 28760f8 to
die_aspect 1.6, which keeps the core 584.0 um wide and gives the extra
40.5 um of height to the band (die 586.170 x 367.200 um, 215,242 um2, against
586.170 x 326.700 um). make built it to its tree on 8 threads, and
scripts/grt_probe.tcl then routed the tree database with up to 20 rounds
and timed it with the slow corner alone, as in 2026-12-26-top-grt-timing.
The guide figures are from scripts/route_detour.tcl on the probe's guides.

.. image:: ccm_top_placed_outline16.png

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.8:1 (placement 12)
     - 1.6:1
   * - placement, setup at slow, ideal clocks
     - -27.6 ps / -0.29 ns (25)
     - -67.5 ps / -5.22 ns (273)
   * - after the tree, setup at slow
     - -38.8 ps / -1.68 ns (242)
     - -68.0 ps / -0.40 ns (89)
   * - after the tree, hold at slow / fast
     - met / met
     - -2.5 ps (6) / met
   * - core_clk latency after the tree, slow
     - 444 to 689 ps
     - 202 to 744 ps
   * - global route time and overflow
     - 6,826 s, 1,728 units (flow stage)
     - 1,731 s, 0 units (probe)
   * - setup on the route, slow alone
     - -641.1 ps / -1,383.6 ns (8,884)
     - -261.7 ps / -339.7 ns (5,172)
   * - hold on the route, slow alone
     - -452.9 ps (2,589)
     - -94.1 ps (444)
   * - core_clk latency on the route, slow
     - 248 to 1,205 ps
     - 207 to 885 ps
   * - clock nets' guides (route without rounds: 106,692 um)
     - 126,119 um
     - 110,444 um
   * - signal nets' guides (route without rounds: 3,362,951 um)
     - 4,224,545 um
     - 3,800,918 um
   * - signal nets over 20 um with guides over twice it
     - 7,753
     - 5,260
   * - guides outside the pins' box in y, nets over 2.5 times their span
     - 101,111 um (3,316 nets)
     - 24,634 um (1,656 nets)

The route without rounds on the 1.8:1 placement is the reference for the
guide figures, since a guide box is a gcell wide.

With 40.5 um more band the router finds room for every net in 29
minutes, the clock nets' guides come within 4% of the 1.8:1 route without
rounds, and the worst hold
on the route falls from -453 to -94 ps. Setup on the route is still -262 ps,
on the same kinds of paths as before (staged write data into bank 0, the
tracker's allocation groups, the banks' read data into the line slots),
which the global-route stage's repair is meant to take. Placement itself
is worse: the taller die stretches the paths from the partitions and the
tracker to the bank row, and placement's worst slack of -67.5 ps is over
the -44 ps that the milestone asks of placed timing.

The same 20-round route of the 1.8:1 placement with
-critical_nets_percentage 10 (timing-driven net order, the other way to
shorten the critical nets' detours) had not finished after 2.5 hours, in a
second pass of its rounds, and was stopped, so it gives no figure.

Not decided here: the requirements ask for a rectangle of about 2:1, and
1.6:1 is further from it than 1.8:1. Not run: the flow's global-route
stage with its repair, the fast corner on the route, detailed route.
