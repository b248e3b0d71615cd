2026-12-26 top-grt-timing
=========================

Why the top's setup falls from -39 ps after its tree to -746 ps on its
global route, and what the flow now does about it. The build folder was
empty at the start of this run, so both levels were built again from the
frozen RTL through make (8 threads, commit da7c132).

Rebuild
-------

The partition came out as in 2026-12-25-port-route-7: its ECO stage printed
the same repaired slack (-4.0 ps setup, 3.9 ps hold), and its sign-off run
ends in SIGNOFF PASS with +1.6 ps setup and +3.9 ps hold. Its record check
failed once, since the bench's shorter idle waits since then give 12,855
cycles against the 13,125 recorded, and the run with ``--record`` renewed
runs/signoff.csv. Stage times: synthesis 93 s, placement 451 s, tree 299 s,
global route 474 s, detailed route 1,170 s (13.0 GB).

The top is now placed and routed on the partition's global-route views and
repaired and finished on its routed views (Makefile), so that its placement
starts once the partition is globally routed. Placement 12, on those views:

.. list-table::
   :header-rows: 1

   * - Figure
     - placement 11 (routed views)
     - placement 12 (global-route views)
   * - setup after placement, slow, ideal clocks
     - -38.1 ps / -0.16 ns (11)
     - -27.6 ps / -0.29 ns (25)
   * - setup after the tree, slow alone
     - -21.0 ps / -0.57 ns (65)
     - -38.8 ps / -1.68 ns (242)
   * - hold after the tree, slow and fast alone
     - met
     - met
   * - core_clk latency after the tree, slow
     - 449 to 702 ps
     - 444 to 689 ps

Timing on the route
-------------------

scripts/grt_probe.tcl with TIMING=1 times the tree database on placement
estimates and then on a global route without rip-up rounds, with the slow
corner alone (4 threads)::

   estimates    core_clk setup   -38.8 ps   -1.68 ns    242 endpoints
   route        core_clk setup  -158.7 ps  -39.15 ns  1,536 endpoints
   route        core_clk hold    -16.1 ps   -0.39 ns     91 endpoints

The worst path is the tracker's, 14 levels from a head-row flop into
head_row[0][7]. On the route it loses 150 ps, most of it in one RVT NAND2x1
that drives 11.4 fF of wire (248 ps, 216 ps slew). Placement's repair saw
the net short. The clock moved little (444 to 689 ps on estimates, 470 to
717 ps on the route). The route without rounds is thus already far from
the tree stage's timing, before any detour, and repair on the route's
parasitics is needed ahead of the detailed route, which the top had left to
its ECO stage.

Two router options were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Route
     - time
     - overflow
     - setup, slow alone
   * - FastRoute, no rounds
     - 25 s
     - 229,435
     - -158.7 ps / -39.1 ns (1,536)
   * - FastRoute, -resistance_aware
     - 76 s
     - 229,414
     - -152.7 ps / -55.2 ns (1,880)
   * - CUGR (-use_cugr)
     - 100 s
     - 280,566
     - -4,485.8 ps / -2,433 ns (6,590)

Neither was taken: the resistance-aware layer assignment adds 16 ns of
negative slack, and CUGR's route overflows more than FastRoute's first pass
and cannot be rerouted in rounds.

repair_design on the route without rounds was stopped after 15 minutes at
its first progress line. A stack sample showed it in the router's update of
dirty nets, which looks up the congested nets near every new buffer
(FastRouteCore::getCongestionNets), and with 229,435 units of overflow that
is nearly every buffer. Repair is therefore run after the rip-up rounds.

The same reports showed 241 slew misses at the route and 128 at placement,
nearly all on one net: a TIELOx1 in the mesh interface drove 144 pins across
450 um, at 2.9 ns of slew at placement. Synthesis leaves one tie cell for
each constant of a module, and the flow had no step that splits them.

The flow's global route with 20 rounds
--------------------------------------

The flow's global route of placement 12 with its tree (make, 6,826 s,
7.0 GB, no repair) leaves 1,728 units, against 1,567 on placement 11::

   Layer   Resource   Demand    Usage    Overflow
   M2      2335894    971814   41.60%       276
   M3      3239177   1283461   39.62%        89
   M4      2769622   1250874   45.16%       641
   M5      2841417    887150   31.22%        60
   M6      2605819    832177   31.94%       621
   M7      3598440    245205    6.81%        41
   Total                                  1728

.. image:: ccm_top_congestion_grt20_placement12.png

Timed one corner at a time (flow/scripts/corner_timing.tcl on 5_1_grt),
both hold and setup are far off, at each corner alone::

   slow   core_clk setup   -641.1 ps   -1,383.6 ns   8,884 endpoints
   slow   core_clk hold    -452.9 ps     -366.6 ns   2,589 endpoints
   fast   core_clk setup   -286.8 ps       -9.4 ns     121 endpoints
   fast   core_clk hold    -441.7 ps     -472.3 ns   3,903 endpoints
   slow   core_clk latency 247.5 to 1,205.3 ps (957.8 ps skew)

The worst hold path ends on a mesh-interface flop behind a clock gate,
whose clock arrives at 1,135.5 ps, where after the tree stage no register
was clocked later than 689.1 ps. Most of it is two stages of the tree: the net from
delaybuf_35_core_clk carries 105.6 fF and the next buffer takes 343.3 ps.
Its pins lie within 134 um of each other, and its global route is 727 um
long, against 178 um on the route without rounds.

scripts/route_detour.tcl sums the lengths of each net's guide boxes and
compares them with its pins' half-perimeter. A guide box is a gcell wide,
so even the route without rounds measures 1.5 times the half-perimeter on
signal nets and 2.4 times on clock nets; the rounds add the rest:

.. list-table::
   :header-rows: 1

   * - Figure
     - no rounds (grt_probe.tcl)
     - 20 rounds (5_1_grt)
   * - clock nets' guides (half-perimeter 43,977 um)
     - 106,692 um
     - 126,119 um
   * - clock nets over 20 um with guides over twice it
     - 246 of 529
     - 348 of 529
   * - signal nets' guides (half-perimeter 2,234,265 um)
     - 3,362,951 um
     - 4,224,545 um
   * - signal nets over 20 um with guides over twice it
     - 2,666 of 27,672
     - 7,753 of 27,672
   * - nets over 30 um with guides over 2.5 times it
     - 1,084
     - 3,316
   * - their guides outside their pins' box, y / x
     - 788 / 629 um
     - 101,111 / 5,597 um

Of the 3,316 nets after the rounds (a scratch odb query on both
databases), 3,285 have their lowest pin between y 160 and 280 um, the band
and the bank row. They leave their rows in y to find horizontal tracks
above or below, so the shortage is of east-west capacity in the band and
along the bank row. By driver: tracker 1,107, data buffer 988, top-level
buffers 779, mesh interface 301, and 123 clock nets. The clock nets,
confined to M4 to M7, lose most in time: a few detoured tree nets move
whole branches by 300 to 500 ps. The misses are real at each corner and
cannot be repaired by buffers; the routes themselves must come nearer
their pins.

Changes
-------

- place.tcl gives each tie load a tie cell of its own (repair_tie_fanout
  with 5 um of separation, where a level sets tie_separation; the top
  does), ahead of global placement (commits f95f83b and ae6e4d6). Split
  after global placement, as first committed, the next repair_design
  recomputed delays for over 40 minutes without a progress line, and that
  run was stopped. Split ahead of it, a scratch placement of the top at
  another outline (1.6:1) ran through to its tree without the stall.
- The top's global-route stage repairs design and setup on the route's
  parasitics (grt_repair 1) and leaves hold alone (grt_hold_repair 0),
  since the hold misses come from the clock nets' detours (commits f95f83b
  and 28760f8).

Neither change has been through the flow's global route yet. The repair
was tried on this run's routed database in a scratch session (4 threads,
both corners, the commands of the flow's stage)::

   repair_design   3,982 s, 4,841 buffers on 3,123 nets (3,273 slew misses)
                   setup -641.1 ps before, -461.5 ps after (8,031 endpoints)
   repair_timing   after 25 minutes and 901 moves: -284.4 ps, end-point
                   total -548.6 ns against -580.8 ns, 8,031 endpoints

It was stopped there. The worst endpoint stayed on the tracker's head row,
whose capture clock the detours have moved, so buffers chase the clock
routes. On this route the stage would take hours and leave the misses, and
the route has to improve first.

Not done
--------

No detailed route, GDS or sign-off run of the top. The floorplan is not
changed here: the detours call for more routing room in the band between
the partitions and the bank row and over the bank row, or for the clock
nets to be routed ahead of the signal nets, and neither has been tried.
