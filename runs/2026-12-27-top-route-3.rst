2026-12-27 top-route-3
======================

Two things ran side by side. The global-route database of run
2026-12-26-top-route-2 (flow of commit b9176a9) went through a detailed
route with a bounded number of iterations, the ECO pass, the final stage
and GDS, and then through the sign-off command, so that every stage and
every check has run once on the whole top. Meanwhile the current flow
(commits 0f4330b and 2cc8f5d: settings by stage, the partitions' clock
pins balanced, legalization after repair holding every cell that repair
left alone) ran from the partition's tree through the top's placement,
tree and global route.

Clock tree probes
-----------------

The top's tree stage up to the joining of the SRAMs, on the placement of
run 2026-12-26-top-route-2 and the partition's global-route views of that
run, timed on placement parasitics at the slow corner (a scratch script
that sources the flow's macro_clocks.tcl; no repair). "Registers" are all
core_clk register clock pins of the top.

.. list-table::
   :header-rows: 1

   * - Probe
     - Partition pins (ps)
     - Root delay cells
     - Registers p10 / median / p90 / max (ps)
     - Clock buffers
   * - as committed before (stubs, 12 ps counted per root cell)
     - 232.6, 257.3, 311.9, 335.2
     - 4 (aimed at +49 ps, gave +80)
     - 662.5 / 693.2 / 712.7 / 736.1
     - 2,343
   * - pins balanced, root cells as before
     - 334.7 to 351.2
     - 9 (aimed at +108 ps, gave +178)
     - 760.8 / 791.5 / 811.0 / 834.4
     - 2,343
   * - pins balanced, root cells by measured steps, automatic clustering
     - 331.9 to 336.8
     - 4
     - 658.8 / 685.2 / 700.6 / 740.3
     - 3,886
   * - pins balanced, root cells by measured steps, clusters of 12 in 20 um
     - 331.6 to 336.5
     - 3
     - 642.9 / 673.5 / 693.1 / 716.4
     - 2,343

The root's delay cells were counted at 12 ps each, but each took about
20 ps, and once they were in, the lighter root net brought the stubs about
30 ps earlier than measured, so the registers came out 30 to 100 ps past
their aim. The tree stage now puts one root cell in first, so that the
root carries its final load while the pins and registers are measured,
then balances the pins, then adds root cells in measured steps. The
partition's registers sit 277 to 384 ps behind its pin (mean 339 ps), so
with the pins at about 335 ps they span about 609 to 721 ps, and the top's
registers 643 to 716 ps: a flat spread of about 110 ps against about 226
ps before, and a latest register at about 720 ps against the 600 ps
insertion target. The automatic clustering put in 1,500 more buffers and
spread the registers wider, so the clusters stay at 12 in 20 um.

Current flow through placement and tree
---------------------------------------

make from the partition's tree stage (cts.tcl changed) on commit 2cc8f5d,
4 threads: the partition's tree, global route and global-route views, then
the top's floorplan, grid, scan (their settings file was split, same
values), placement and tree.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner alone
     - 2026-12-26-top-route-2
     - this run
   * - core_clk setup placed (ideal clocks)
     - -67.5 ps, 273 endpoints, -5.22 ns
     - -55.8 ps, 240 endpoints, -3.90 ns
   * - core_clk setup after the tree
     - -68.0 ps, 89 endpoints, -0.40 ns
     - -33.7 ps, 169 endpoints, -2.11 ns
   * - core_clk hold after the tree, slow / fast
     - -2.5 ps (6) / met
     - met / met
   * - partition core_clk pins after the tree
     - 202 to 344 ps
     - 327 to 346 ps
   * - SRAM clock pins after the tree
     - 604 to 665 ps
     - 591 to 666 ps

The placement differs from the earlier one only through the partition's new
global-route views (its global-route stage changed with the legalization
fix). The tree stage put in 5,201 hold buffers. The worst setup paths after
the tree are the data buffer's read-bank registers into the line slots
(-33.7 ps, 9 levels), the tracker's allocation group flags into its low
word (-31.2 ps, 13 levels) and mesh_in_ready (-31.0 ps).

Detailed route of the earlier global route
------------------------------------------

A worktree at commit b9176a9, with a copy of the earlier build, ran the
flow's detail_route.tcl by hand through a scratch wrapper that set
droute_end_iteration to 17 (the same bound that commit 0f4330b then put in
flow/ccm_top/settings_route.tcl), 8 threads. The iterations repeated those
of the earlier, unfinished route exactly:

::

    violations after iterations 0..17:
    83229 23752 21731 2650 1075 663 447 362 338 242 185 98 52 52 9 9 3 3
    Total wire length = 3031793 um, vias 2112084
    ccm_top 5_2_route (capped 17, by hand): 18012.40 s wall, 42087060 KB peak

Five hours on 8 threads beside the other runs, 42 GB at peak. The three
violations left are M2 shorts between data-buffer nets near the bank row
(reports/route_drc.rpt). No antenna violation was found (the kit's LEFs
carry no antenna rules).

ECO pass, final stage and GDS
-----------------------------

``make top-final`` in the same worktree, with ``-o`` on the partition's
ECO database, final database, abstract and GDS: those are the partition's
results that were signed off on commit 0a12caa, and the only change to
their inputs since then is the ECO script's reading of a settings file
that the partition does not have (b9176a9). The top's ECO stage passes the
routed block on unrepaired (flow/ccm_top/settings_eco.tcl). The final stage
took 1,572 s (peak 11.8 GB) and placed 2,972,417 filler cells. Timed a
corner at a time on its extracted parasitics (corner_timing.tcl):

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk setup
     - core_clk hold
   * - slow
     - -346.2 ps, 4,549 endpoints, -273.7 ns
     - -168.7 ps, 2,192 endpoints, -110.1 ns
   * - fast
     - -61.9 ps, 6 endpoints, -0.17 ns
     - -209.3 ps, 3,482 endpoints, -209.3 ns

core_clk latency at slow spans 290.7 ps (u_port0's clock pin) to 1,005.8
ps (the data buffer's drain request registers). The worst setup path is a
staged write-data register into a bank SRAM's data input (-346.2 ps, 6
levels); the worst at fast is mesh_in_class into the mesh interface's push
flags. These are the figures of a route whose clock wires the global-route
stage's legalization had moved (run 2026-12-26-top-route-2); the current
flow holds those cells.

Current flow's global route
---------------------------

``make top-grt`` on commit 2cc8f5d, 4 threads, beside the detailed route
and its sign-off run: 13,416 s, peak 7.3 GB. Global route 45 minutes with
no overflow; repair_design put in 3,350 buffers and resized 356 cells;
repair_timing took setup from -257.4 to -42.7 ps (73 buffers, 2,660
resized). Legalization now moved only the new and resized cells: 4,619 um
in all, at most 35.4 um (12,449 um over all cells before). Timed a corner
at a time afterwards (corner_timing.tcl on 5_1_grt.odb):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2026-12-26-top-route-2
     - this run
   * - setup at slow
     - -312.3 ps, 3,260 endpoints, -162.7 ns
     - -218.1 ps, 1,426 endpoints, -45.4 ns
   * - hold at slow
     - -135.6 ps (1,491)
     - -65.1 ps (193)
   * - setup / hold at fast
     - -4.8 ps (2) / -172.0 ps (2,985)
     - -16.7 ps (54) / -111.5 ps (932)
   * - core_clk latency at slow (top sinks)
     - 214 to 967 ps
     - 537 to 914 ps (SRAM clock pins from 537 ps)

Holding the cells halved the damage but did not end it: after the tree
the top's registers came at most at 734 ps on placement estimates, and on
the global route the latest is 914 ps (the data buffer's staging
registers), so the global route itself still lengthens clock nets. The
worst paths are the mesh interface's incoming header register into the
message stages (-218.1 ps, 12 levels) and the data buffer's staged write
data into the SRAMs (-198.5 ps). The next change is to route the clock
nets ahead of the signal nets, or with their own layers, so that the
congestion rounds do not detour them; the detailed route of this database
is the next run.

Own checks on the routed top
----------------------------

``make own-checks`` in the same worktree on the routed top and the
partition's signed-off views (func mode at slow shown; the rest of the
runs are in the closing lines below where they ended):

::

    FIGURE lane_capture_spread_slow_ps 25.3     PASS
    FIGURE port_capture_spread_slow_ps 38.1     PASS
    FIGURE utilization_ccm_top 25.34            PASS
    FIGURE slvt_share_ccm_top 14.22             PASS
    FIGURE channel_max_um 6.09                  PASS
    FIGURE flat_setup_func_slow_ns -0.346       FAIL (core_clk)
    FIGURE flat_setup_tns_func_slow_ns -380.039
    FIGURE flat_hold_func_slow_ns -0.182        FAIL (core_clk)
    FIGURE flat_core_clk_insertion_slow_ns 1.006  FAIL, limit 0.600 ns
    FIGURE flat_core_clk_skew_slow_ns 0.455       FAIL, limit 0.100 ns
    FIGURE flat_rx_fclk_insertion_slow_ns 0.218   PASS
    FIGURE flat_rx_fclk_skew_slow_ns 0.018        PASS
    FIGURE flat_tx_clk_skew_slow_ns 0.015         PASS
    FIGURE flat_tx_fclk_insertion_slow_ns 0.258   PASS

Flat timing through the hierarchy agrees with the top's own corner timing
(-346 ps), and the flat core_clk insertion and skew are those of the
route's clock detours (1,006 ps latest, 455 ps spread). The forwarded
clocks and the receive capture meet their limits through the hierarchy.

Partition on the current flow
-----------------------------

Its tree, global route, detailed route, ECO pass, final stage and views
ran again through make (the stage scripts changed in 907dbe6 and 0f4330b;
8 threads from the detailed route on), after the top's detailed route had
ended, and ``signoff run signoff/ccm_port.toml -j 4 --record`` then ended
in SIGNOFF PASS (26 groups, 3,029 s): setup +7.4 ps, hold +12.5 ps,
14.54 mW, IR drop 0.25%, port skew 27.5 ps, 11,221 um2 of cells;
runs/signoff.csv is renewed from it. The six mutant survivors are the
same as in the previous sign-off.

The rest of the own checks: func at fast -0.042 ns setup and -0.209 ns
hold, core_clk insertion 0.707 ns and skew 0.367 ns (both FAIL); shift
mode meets setup and misses hold by 0.139 ns at slow and 0.209 ns at fast
on core_clk, and by 3 ps (slow) and 11 ps (fast) on rx_fclk.

Sign-off run on the routed top
------------------------------

``signoff run signoff/ccm_top.toml -j 8`` in the same worktree (the first
run of the command on the whole routed top), started at 05:04 beside the
partition's runs. Its GDS was streamed again at 05:13 after the stream had
failed on the kit's missing fakeram GDS (fixed in commit 887ac1e and taken
into the worktree uncommitted); the groups that read the GDS began after
that. Results as far as the run had come when this record was written
(1 h 36 min in, the DRC at 321 of its 437 windows):

::

    OPEN  size         1 of 2   90,214 cells against 54,000 (listed in signoff/pending)
    PASS  bench        23 of 23
    PASS  design       14 of 14
    FAIL  structure    5 of 6   mesh_in_hdr[62], [63] unread, not listed
    PASS  coverage     5 of 5
    PASS  equiv        6 of 6   (scan_en = 0)
    N/A   antenna      the kit has no antenna rules
    FAIL  crossings    5 of 7   16 reset crossings into the partitions unlisted;
                                u_regs.served named by the register-write entry
    PASS  gatesim      22 of 22
    FAIL  rtl          4 of 6   5,028 of 19,026 registers and 1,920 of 6,114
                                macro inputs differ from the RTL
    PASS  mutants      2 of 2   survivors 7, 23, 28 (all draw), 104 (control)
    FAIL  lvs          6 of 7   3 shorts, the detailed route's three
    PASS  power        12 of 12 (each partition counted at its own 14.58 mW)

The structure and crossings misses were the configuration's: commit
a2c8ef7 allows the header's port field as an unread input, and d46fcf2
lists the partitions' reset pins (scheme other, since each partition
synchronizes them inside) and drops u_regs.served from the register-write
entry. ``signoff run signoff/ccm_top.toml --only structure,crossings -j 2``
from a checkout of commit a4cb2c8 on the same build then passed both
(structure 7 of 7, crossings 11 of 11; the four reset entries print as
listed with a reason and not verified). The rtl miss is listed in
signoff/pending: most of its points are registers without a matched
partner (5,008), and the netlist-to-netlist equivalence and the gate-level
bench pass on the same netlist, but the 20 registers that differ have not
been looked at. The mutant survivors are the four that the README argues
under Status. The DRC, timing, parasitics, IR and level groups had not
reported when the record was written, and the session's end stops the
run.
