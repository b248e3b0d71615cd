2026-12-29 top-rebuild
======================

The build folder of run 2026-12-28-top-grt-legalize was gone, with its
global-route database and the detailed route that had started from it, so
both levels ran again from an empty build (/var/cache, linked by hand) on
commit e19903b: ``make -j3 top-grt`` (the partition at 4 threads, the top
at 8), then ``make port-abstract port-final`` for the rest of the
partition beside the top's global-route stage.

Partition
---------

Stage times at 4 threads::

    ccm_port synth        92.6 s       ccm_port 5_1_grt       636.1 s
    ccm_port 3_place     529.3 s       ccm_port 5_2_route   2,071.4 s  12.2 GB
    ccm_port 4_cts       330.1 s       ccm_port 5_3_eco     2,719.6 s  13.9 GB

The detailed route met setup and hold at both corners, with 46.3 ps of
setup and 50.3 ps of hold slack in the transmit window at slow, the same
figures as in run 2026-12-28-rtl-mends. From there on the two builds part,
although no file that the partition's stages read has changed between
them (``git log ccd53b7..e19903b`` on the stage scripts, the partition's
settings and its SDC is empty):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2026-12-28-rtl-mends
     - this run
   * - ECO, before repair
     - -12.5 ps, 12 endpoints
     - -11.4 ps
   * - ECO, repair
     - 22 cells resized, one clock leaf split; DRT-1231, every net routed again
     - 587 cells new or resized, no leaf split; DRT-1231, every net routed again
   * - ECO, after the reroute
     - -11.6 ps
     - -1.6 ps
   * - ECO Vt stage
     - one round of 50 cells: +12.3 ps, from inputs +21.1 ps
     - 69 cells in two rounds: -1.1 ps, from inputs -1.1 ps, then no cell left to swap
   * - final stage, setup at slow
     - met
     - -1.4 ps, up_dathdr_pop into u_ingress/u_dathdr_queue/out_data[57]

``signoff run signoff/ccm_port.toml -j 4`` on this partition (1,799 s)::

    FAIL  slack   fail setup/func/SS: -0.012003 ns (at least 0), up_dathdr_pop
                  to u_ingress/u_dathdr_queue/out_data[57]$_DFFE_PP_/D;
                  11 of 33173 endpoints miss, by 0.05233 ns in all
    FAIL  record  fail setup_slack_ns: -0.012003, recorded as 0.010331
    SIGNOFF FAIL ccm_port (not signed off): 25 passed; failed: slack, record

hold +13.5 ps, power 14.39 mW, and every other group passed. The path's
cells are all SL after the ECO Vt stage. Its input budget counts from the
port register nearest the mean clock arrival (u_tx_link's high_q[10], at
352.3 ps), and the capturing register is clocked 46.3 ps before it. So
``make`` from the committed files no longer gives the partition that was
signed off, and ccm_port:slack is back in signoff/pending. Why the two
builds differ before the ECO (-12.5 against -11.4 ps) was not found; the
stage logs of run rtl-mends did not outlive its build folder.

One change was tried and not kept: the ECO's repair read the bus inputs'
budget as 415 ps instead of 400 (the ECO Vt stage's 15 ps input allowance,
read into the repair). The ECO then saw -24.1 ps and left -13.8 ps, that is
about +1.2 ps against the SDC as it stands; the ECO Vt stage swapped 10
cells, read +1.0 ps and stopped, since its swaps had made setup worse
(``ECO Vt: swaps made timing worse``). At about 10 ps from what sign-off
reads on this path, that would still have missed, so the change was taken
out.

On this machine the partition's flow repeats. With the change taken out,
the ECO, ECO Vt and final stages and the views ran again (58 minutes) and gave the same
6_final.def, 6_final.v and slow Liberty view, byte for byte. Placement run
again from 2_3_scan.odb, the global route from 4_cts.odb and the detailed
route from that global route, each in a scratch folder at 4 threads, wrote
the same DEF as the build. The difference from run rtl-mends therefore
arose outside these stages or on another machine; it was not traced
further.

The project's own checks on this partition (make lane-skew-slow
lane-skew-fast lane-fifo-margin-slow lane-fifo-margin-fast) pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - limit
     - slow
     - fast
   * - receive capture spread, lane / port
     - 40 / 80 ps
     - 35.7 / 57.6 ps
     - 21.5 / 32.5 ps
   * - transmit lane FIFO, pointer + word + offsets
     - 1,336 ps
     - 612.0 ps (159.1, 365.8)
     - 309.3 ps (78.1, 184.3)

Top
---

Stage times at 8 threads::

    ccm_top synth          256.2 s
    ccm_top 2_2_pdn        387.2 s
    ccm_top 3_place      2,013.3 s
    ccm_top 4_cts        1,291.7 s (hold stage 148.2 s)
    ccm_top 5_1_grt      7,423.7 s, 7.3 GB

From the partition's synthesis (14:31) to the top's global-route database
(18:08) took 3.6 hours.

Figures at slow, each corner alone (corner_timing.tcl; the global route's
by hand on 5_1_grt.odb):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2026-12-28-rtl-mends and top-grt-legalize
     - this run
   * - setup placed
     - -71.4 ps, 395 endpoints
     - -67.3 ps, 369 endpoints, -9.7 ns
   * - setup after the tree
     - -121.6 ps, 443 endpoints
     - -82.5 ps, 358 endpoints, -5.7 ns
   * - hold after the tree, slow / fast
     - met / met
     - -1.1 ps (1 endpoint) / met
   * - core_clk latency after the tree, slow
     - 482.6 to 749.4 ps
     - 493.2 to 745.5 ps
   * - setup at global route
     - -166.3 ps, 554 endpoints, -16.3 ns
     - -154.6 ps, 585 endpoints, -20.0 ns
   * - hold at global route, slow / fast
     - -41.2 ps (304) / -77.5 ps (1,343)
     - -60.5 ps (93) / -112.1 ps (1,163)
   * - core_clk latency at global route, slow / fast
     - 502.9 to 834.0 / 319.8 to 530.7 ps
     - 527.9 to 820.9 / 323.7 to 563.6 ps
   * - cells at global route
     - 141,118
     - 141,591, 54.4% of the core

So the top did not repeat the earlier build either, from its placement on
(129,025 cells placed against 129,044). The global route took 23 minutes
and left no overflow (3,188,850 um). repair_design put in 2,937 buffers and
resized 276 cells. repair_timing went from -204.7 ps to -144.4 ps in its
first 40 iterations, and then spent about 3,460 more on the same endpoint,
u_data_buffer/up_dat_ready, without gain (-146.2 ps at its end, 2,182 cells
resized, most to another Vt). Legalization placed every moved cell at the
first try (at most 35.2 um). The worst paths after the incremental route::

    -154.6   9  u_data_buffer/gen_stage[0].data_q[198] -> u_bank3_lo/u_ram/wd_in[198]
    -150.3  13  u_port0/up_dat_valid -> u_data_buffer/up_dat_ready[2]
    -134.8  14  u_tracker/u_alloc/high_take_group[5] -> group_high[5][1]

The second is the path that the data buffer's mend brought in, from the
partition's up_dat_valid through each SRAM's arbitration to up_dat_ready;
the repair's time went to it.

.. image:: ccm_top_grt_rebuild.png

Cells by unit (tracker purple, data buffer green, mesh interface orange),
SRAMs and partitions in grey, the power stripes drawn as lines.

The detailed route was not started. At five hours (run
2026-12-27-top-route-3) it could not end within the session, its 40 GB
would not fit beside the partition's ECO (14 GB), and this session found
that the build folder does not always outlive a session.

Checks beside the layout
------------------------

- ``.ci/run`` in a fresh clone of commit e19903b with an empty HOME:
  ``ci: 8 passed, 0 failed`` in 894 s.
- ``make unit-cases``: every unit bench passes and every case in
  tests/cases fails its bench, data_buffer_ready_after_write (bank_wait,
  random_load) and mesh_if_ready_falls_at_rest (six tests) among them.
- The data buffer's random load against a return of the four-cycle ready
  wait: the bench's random_load, built alone with Verilator against the
  data buffer of commit 5ae97ba's parent, at the default seed and seeds 1
  to 8 (``+verilator+seed+N``), as it stands and with its bias of lines
  toward one bank taken out (a scratch copy of the bench). With the bias it
  failed at all 9 seeds; without it, at 7 of 9 (longest ready-low run 4),
  and it passed at seeds 2 and 7. The case data_buffer_ready_after_write
  gave the same counts. bank_wait fails on both.

Not run
-------

The top's detailed route, ECO, ECO Vt, final stage, GDS, views, flat
timing, the receive capture spread at the block's pins and sign-off, all
on the current RTL.
