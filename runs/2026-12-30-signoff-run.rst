2026-12-30 signoff-run
======================

``make -j2 signoff`` on the flow and RTL of commit 2268db8, in the build
folder of run 2026-12-30-eco-chain (a cache folder linked as build/), so
that each stage ran again only where its inputs' content had changed: the
partition from its ECO Vt stage on, the top from its global route on.
The run was stopped in the top's detailed route, which could not end
within the working session (its first iteration alone took 70 minutes).

What was run, and what was not
------------------------------

Run: the partition's ECO Vt, final, GDS and views stages and its
``signoff run``; the top's global-route stage and the first two
iterations of its detailed route (the second not ended); after the
stale pending row was removed, ``signoff run signoff/ccm_port.toml -j 4
--out build/signoff/ccm_port-pass``; the partition's own checks
(``make lane-skew-slow lane-skew-fast lane-fifo-margin-slow
lane-fifo-margin-fast floorplan-report-ccm_port``); ``make scan-flush
xcheck``; the top's global-route database timed a corner a session
(corner_timing.tcl).

Not run: the top's detailed route to its end, its ECO, ECO Vt, final
stage, GDS, views, flat timing, receive capture at the block's pins and
``signoff run``. ``make signoff`` did not end.

Partition
---------

ECO Vt read, as in run 2026-12-30-eco-chain::

    ECO Vt: worst setup -11.6 ps, from inputs 10.6 ps, worst hold 14.0 ps
    ECO Vt: round 0, 50 cells to SL, worst setup 12.3 ps, from inputs 21.1 ps

``make signoff``'s ``signoff run`` on the partition failed one item, the
pending row ccm_port:slack, under which nothing failed any more. With
that row removed, the second run ended::

    SIGNOFF PASS ccm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal those of run 2026-12-28-rtl-mends: setup +10.3 ps at SS
(up_dathdr_pop into u_ingress/u_dathdr_queue), hold +14.0 ps at FF and
+28.9 ps at SS, core_clk port skew 40.5 ps at SS, clock slew 49.96 ps,
51,990 cells, 11,256 um2, 14.40 mW, IR drop 0.27%, mutants 86.7% / 90%;
its record group passed on runs/signoff.csv unchanged. The own checks
read lane and port capture spread 37.8 / 57.8 ps at SS and 22.9 / 32.3
ps at FF, lane FIFO sum 624.8 ps at SS and 316.2 ps at FF, utilization
55.69%, SLVT share 14.08%: all passed. Scan flush passed 6 of 6 chains on
the final netlist; the four-state reset check read 0 unknown outputs.

Top
---

Global-route stage at 8 threads: 11,184.4 s, 7.3 GB. Global route 45
minutes, no overflow (3,190,850 um). repair_design inserted 2,965
buffers; repair_timing went from -198.9 to -138.5 ps (1,436 endpoints),
and legalization needed its retry with the wider reach (9 data-buffer
buffers out of reach at first, largest move 38.3 um). Timed a corner a
session::

    slow  core_clk setup -234.9 ps (610 endpoints, -19,679.8 ps)  hold -32.6 ps (218)
    fast  core_clk setup met                                        hold -65.3 ps (1,135)
    core_clk latency at the top's registers, slow: 504.4 to 813.1 ps

The worst path runs from u_data_buffer/gen_stage[0].data_q[176] to the
write data of u_bank3_hi: a BUFx16f (u_data_buffer/wire44834) drives a
wire of 224 ps to the next buffer, whose input slew is 672 ps. Scan
flush passed 29 of 29 chains on the tree-stage database.

Detailed route at 12 threads: iteration 0 took 70 minutes (12:35 of CPU
time, peak 40.2 GB) and left 80,353 violations; iteration 1 read 22,906
at its first report and 40,440 at 70% (peak 42.1 GB), when the run was
stopped at about 80 minutes into it. The earlier RTL's route left 83,229
and 23,752 after these iterations (run 2026-12-27-top-route-3).

Stage times (build/*/times.log)::

    ccm_port 5_4_eco_vt     233.5 s    ccm_top 5_1_grt   11,184.4 s  7.3 GB
    ccm_port 6_final        455.0 s

.. image:: ccm_top_placed_signoff_run.png

The top placed in this build (3_place.def of run 2026-12-30-eco-chain),
SRAMs and partitions in grey.
