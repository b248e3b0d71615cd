2026-12-26 top-route-2
======================

The first run of the top through the flow's global-route stage on the 1.6:1
outline, and its first detailed route. The outline run
(2026-12-26-top-outline-16) routed the same placement with no overflow in a
probe, so the outline was committed and make went on from the tree database
of that run. Commit 0a12caa, 8 threads, the partition's global-route views.

Global route and repair
-----------------------

The stage took 10,494 s (peak 7.5 GB): 40 minutes of routing with 20
rounds, then repair_design, repair_timing and an incremental route.

::

    Total         21088079       5184947           24.59%             0 /  0 /  0
    [INFO RSZ-0034] Found 2277 slew violations.
    [INFO RSZ-0038] Inserted 3370 buffers in 2195 nets.
    [INFO RSZ-0094] Found 5482 endpoints with setup violations.
        0* | ... | -290.387 |   -45274.4 |  -281616.8 |   5482 | u_data_buffer/u_bank0_hi/u_ram/wd_in[66]
     final | ... |  -74.331 |   -13241.5 |   -64978.6 |   2930 | u_mesh_if/gen_port\[0\].u_snp_stage...

Repair brought setup from -290.4 to -74.3 ps. The buffers were then
legalized with a one-site padding around every cell. Only the tree's cells
were locked, so all 124,018 cells went through legalization (12,449 um of
total displacement, at most 26.7 um), and the incremental route rerouted
the nets of every moved register, clock pins included. Timed a corner at a
time after it (corner_timing.tcl on 5_1_grt.odb):

.. list-table::
   :header-rows: 1

   * - Figure
     - probe, before repair (2026-12-26-top-outline-16)
     - stage, after repair and reroute
   * - setup at slow
     - -261.7 ps / -339.7 ns (5,172)
     - -312.3 ps / -162.7 ns (3,260)
   * - hold at slow
     - -94.1 ps (444)
     - -135.6 ps (1,491)
   * - setup / hold at fast
     - not timed
     - -4.8 ps (2) / -172.0 ps (2,985)
   * - core_clk latency at slow
     - 207 to 885 ps
     - 214 to 967 ps

Repair halved the total, but the worst path got worse, and so did hold.
The latest clock is now at u_data_buffer's drain request registers beside
the bank row (967 ps), the earliest at a partition's clock pin (214 ps, the
partition adds about 340 ps inside). The worst setup paths start at the
data buffer's read-bank registers and end in the line slots (-312 ps, 11
levels), and at the drain request registers into the SRAMs' chip enables
(-276 ps, 17 levels).

Where the latency goes
----------------------

The tree database of this run, timed at the slow corner alone on placement
estimates (a scratch script, reading each register's clock arrival and
the partitions' core_clk pins):

.. list-table::
   :header-rows: 1

   * - Sinks
     - count
     - earliest
     - median
     - latest
   * - u_mesh_if registers
     - 6,758
     - 628.3 ps
     - 694.0 ps
     - 743.7 ps
   * - u_data_buffer registers
     - 3,817
     - 592.9 ps
     - 686.4 ps
     - 742.9 ps
   * - u_tracker registers
     - 8,027
     - 659.4 ps
     - 707.8 ps
     - 729.1 ps
   * - partition core_clk pins (u_port1, u_port2, u_port0, u_port3)
     - 4
     - 233.6 ps
     -
     - 343.7 ps

The partition's view puts its registers' mean 339.3 ps behind its pin, so
its registers sit at about 573 to 683 ps, and the top's registers at about
700 ps, near the latest of them. The tree builder inserted 79 delay
buffers in the top's trees (CTS-0037). The four
pins themselves are 110 ps apart: the two outer partitions are clocked
later than the inner two. Balancing the four pins against each other, at
about the inner ones' latency, would let the top's registers come earlier
by about as much.

Fix that follows: the stage's legalization moves only the new and resized
cells, as the ECO stage's does, so that the clock nets keep their route
(commit 907dbe6). It has not run yet. Since every level's global-route
stage reads grt.tcl, both levels run again from the partition's global
route.

ECO
---

With this spread of clock latency, repair on the routed block would take
hours for little, so the top's ECO stage passes the routed block on to the
final stage (flow/ccm_top/settings_eco.tcl, commit b9176a9). That change
touched eco.tcl, so the partition's ECO, final and view stages run again.

Detailed route
--------------

Started from 5_1_grt.odb at 18:57 on 8 threads.

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 83229.
    [INFO DRT-0267] cpu time = 07:20:05, elapsed time = 00:59:38, memory = 36165.76 (MB), peak = 40097.86 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 23752.
    [INFO DRT-0267] cpu time = 07:19:06, elapsed time = 00:58:57, memory = 35648.13 (MB), peak = 41086.42 (MB)

Iteration 0 left 83,229 violations after an hour, and iteration 1 left
23,752 after another hour, at a peak of 41 GB. Then it converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - violations
     - 21,731
     - 2,650
     - 1,075
     - 663
     - 447
     - 362
     - 338
     - 242
     - 185
     - 98
     - 52
     - 52
     - 9

At 22:58, four hours in, it was in its stubborn-tile iterations with 9
violations left, and it had not ended when this record was written, so
the routed database, its DRC report and its timing are not in this
record. The partition's route went 21,932, 3,026, 1,921, 32 and then 0 in
under 20 minutes.

The partition
-------------

The partition was rebuilt in the same folder from its detailed route on (its
route, ECO, final and views) and signed off again with --record: SIGNOFF
PASS, 26 groups, setup +6.0 ps, hold +10.3 ps, 14.58 mW (commit 0a12caa).
The figures differ from the earlier run (+1.6 and +3.9 ps). Its placement
and tree reports equal those of the earlier build, and from the global
route on they differ (setup at the global route -19.3 ps against -30.2 ps).
The cause was not looked into.

Not run
-------

The end of the top's detailed route, its ECO and final stages, GDS and
sign-off run, flat timing, IR drop and lane skew at the top. The partition's
ECO, final and view stages, which commit b9176a9 makes run again.
