2026-12-28 top-grt-legalize
===========================

The top's global-route stage on the tree of run 2026-12-28-rtl-mends
(make top-grt at 8 threads, commit 1a625dc) ran for 2.6 hours and then
stopped in legalization::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  u_data_buffer/wire43777
    ...
    [ERROR DPL-0036] Detailed placement failed.

The five are buffers that repair_design put on long wires in the data
buffer. Legalization after repair moves only new and resized cells and
holds the rest, and these five lay farther from a free site than the
legalizer's default reach of about 27 um, which is less than half the
height of the data buffer's SRAMs. The stage's settings now save the
repaired database before legalization (5_1_grt_repaired.odb) and, when
legalization fails, run it again with a reach of 60 um across and 120 um
up and down (commit f057625). The stage was run again from the same tree.

Second run
----------

The global route and the repair repeated the first run exactly. The
repeat legalization placed all 5,414 moved cells, the five buffers at most
37.3 um from where repair had put them::

    detailed_placement: DPL-0036; again with -max_displacement {60 120}
    [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 444 rows vertically.
    Total Placement Failures:          0
    total displacement        202.9 u
    max displacement           37.3 u

The stage took 10,061 s at 8 threads with a peak of 7.3 GB. The global
route ended with no overflow (3,185,507 um of wire, 23.7% of the
resources used, 31 minutes). Figures on global-route parasitics, each
corner timed alone (corner_timing.tcl on 5_1_grt.odb):

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree (run rtl-mends)
     - this stage
   * - setup at slow
     - -121.6 ps, 443 endpoints
     - -166.3 ps, 554 endpoints, -16.3 ns
   * - hold at slow / fast
     - met / met
     - -41.2 ps (304) / -77.5 ps (1,343)
   * - core_clk latency at slow (rise)
     - 482.6 to 749.4 ps
     - 502.9 to 834.0 ps, skew 331.1 ps
   * - core_clk latency at fast (rise)
     - 305.1 to 477.3 ps
     - 319.8 to 530.7 ps
   * - cells
     - 129,044
     - 141,118, 54.4% of the core

Setup repair went from -202.2 to -74.5 ps in 3,400 moves (the
-max_iterations 300 of the settings did not end it), with its worst
endpoint at u_data_buffer/up_dat_ready[2]. After the legalization and the
incremental route the worst path is another one::

    -166.3  21  u_data_buffer/drain_valid -> u_data_buffer/read_pointer[3][0]
    -131.1   9  u_mesh_if/in_hdr[76] -> u_mesh_if/gen_port[3].u_snp_stage...upper_q[76]

The drain path runs from the data buffer into the mesh interface and back,
and three of its wires take 67 to 176 ps. Two of them were measured: from
place15612 at x = 199.7 um to u_data_buffer/place15610 at x = 303.9 um
(71.5 ps), and the worst is the net of u_data_buffer/wire42882, a
buffer from repair_design at x = 303.5 um, which drives 56.3 fF over a
net 92 by 77 um across to clone45732, a clone from repair_timing, with a 529 ps slew and 176 ps of
wire delay. Why the repaired paths came out slower after the incremental
route was not measured. The same happened on the earlier RTL, where the
repair took the worst path from -290 to -74 ps and the reroute left
-312 ps (flow/ccm_top/settings_eco.tcl). Hold is not repaired in this
stage, and the top's ECO stage is set to route changes without repair;
both settings give their reasons.

.. image:: ccm_top_grt_legalize.png

Cells by unit (tracker purple, data buffer green, mesh interface orange),
SRAMs and partitions in grey, the power stripes drawn as lines.

Detailed route
--------------

The detailed route started at 18:35 with its own pinned thread count of
12 (CORES_ccm_top_route), since at 8 threads it took five hours in run
2026-12-27-top-route-3 and the top runs it alone. Its iteration 0 took 61:44
(11:18:37 of CPU time) and left 81,368 violations, with a peak of 40.4 GB,
so 12 threads gained little over 8 in that iteration (about an hour there
too). The route had not ended when this record was written.

Not run
-------

The top's ECO, ECO Vt, final stage, views, flat timing, receive capture at
the block's pins and sign-off on this RTL.
