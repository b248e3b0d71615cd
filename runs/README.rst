Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV and
the specification's uncertainty, ideal clocks before the clock tree. Area
is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 2026-12-30-signoff-run
     - ccm_port, ccm_top
     - make signoff in the build of 2026-12-30-eco-chain: partition ECO Vt to sign-off (SIGNOFF PASS once the stale pending row was removed); top global-route stage, detailed route stopped in its second iteration
     - ccm_port +10.3 at sign-off; ccm_top -234.9 at global route
     - ccm_top -19,680 at global route
     - ccm_port +14.0 ps at sign-off; ccm_top -32.6 ps at SS, -65.3 ps at FF at global route
     - 0
     - ccm_port 0 judged; ccm_top 80,353 after detailed-route iteration 0
     - ccm_port 11,256
   * - 2026-12-30-eco-chain
     - ccm_top
     - from an empty build through the tree stage; ECO and ECO Vt on a stand-in (tree-stage database, parasitics estimated from placement)
     - -71.4 placed; -121.6 after the tree; -94.4 on the stand-in after ECO Vt
     - -11,091 placed; -7,186 after the tree
     - met at both corners after the tree
     - not routed
     - not routed
     - not read
   * - 2026-12-30-eco-chain, partition
     - ccm_port
     - from an empty build to final, GDS and views; a scratch copy through ECO (no repair), ECO Vt and final; sign-off not ended
     - -12.5 entering the ECO stage; -11.6 after its repair; +12.3 after ECO Vt and at final (flow's reading at SS); +10.5 after ECO Vt on the scratch copy
     - not read
     - 6.2 ps entering the ECO stage, 14.0 ps after its repair and after ECO Vt; 4.8 ps after ECO Vt on the scratch copy (two corners in one session)
     - 0
     - 0 after the detailed route
     - not read
   * - 2026-12-29-top-rebuild
     - ccm_top
     - both levels from an empty build: the top through its global-route stage, not detail-routed
     - -67.3 placed; -82.5 after the tree; -154.6 at global route
     - -9,743 placed; -5,715 after the tree; -20,009 at global route
     - -60.5 ps at SS, -112.1 ps at FF at global route (not repaired in that stage)
     - 0
     - not routed
     - 18,511
   * - 2026-12-29-top-rebuild, partition
     - ccm_port
     - from its synthesis to GDS and views, then sign-off (SIGNOFF FAIL: setup -12.0 ps at SS on an input path; the build of 2026-12-28-rtl-mends passed)
     - -1.4 at the final stage; -12.0 at sign-off
     - -52.3 at sign-off
     - +13.5 ps at sign-off
     - 0
     - 0 judged (sign-off's DRC group passes)
     - 11,251
   * - 2026-12-28-top-grt-legalize
     - ccm_top
     - the global-route stage, first stopped in legalization (DPL-0036, five repair buffers out of reach), then through with a wider reach on a second try; detailed route started
     - -74.5 at the end of repair; -166.3 after the incremental route
     - -16,277 after the incremental route
     - -41.2 ps at SS, -77.5 ps at FF (not repaired in this stage)
     - 0
     - not routed
     - 18,474
   * - 2026-12-28-rtl-mends
     - ccm_top
     - the three RTL mends and the synthesis that merges no flop without a reset: placement, tree, then the global-route stage
     - -71.4 placed; -121.6 after the tree
     - -11,091 placed; -7,186 after the tree
     - met at both corners after the tree
     - 0 at global route; the stage's repair did not end in the session
     - not routed
     - not compared
   * - 2026-12-28-rtl-mends, partition
     - ccm_port
     - from its synthesis through the ECO (its route redone from the guides after DRT-1231), the new ECO Vt stage, final stage and views, then sign-off three times (SIGNOFF FAIL: port skew 61.3 ps with clock buffers swapped by the ECO Vt stage; SIGNOFF FAIL: setup -0.14 ps on one input path, port skew 40.5 ps; SIGNOFF PASS with input paths aimed 15 ps higher)
     - -11.6 after the ECO; +12.3 after the ECO Vt stage; +10.3 at sign-off
     - 0 at sign-off
     - +14.0 ps at sign-off (FF)
     - 0
     - 0 judged (sign-off's DRC group passes)
     - 11,256
   * - 2026-12-27-top-synth-names
     - ccm_top
     - from an empty build: synthesis that keeps the register arrays' element names, placement, tree with hold repaired at the fast corner alone
     - -73.4 placed; -136.7 after the tree (-198.3 with the two-corner hold repair)
     - -5,355 placed; -23,892 after the tree
     - -6.6 ps (2) at slow, met at fast, after the tree
     - not routed
     - not routed
     - not compared
   * - 2026-12-27-top-synth-names, probe
     - ccm_top
     - global route of 20 rounds without repair on the earlier netlist's tree, clock nets on M4-M7 and on M5-M7 (scripts/grt_probe.tcl, slow corner alone)
     - -293.8 (M4-M7), -323.0 (M5-M7)
     - -398,602 (M4-M7), -297,983 (M5-M7)
     - -70.5 ps (M4-M7), -97.7 ps (M5-M7); latency 543-881 and 553-916 ps
     - 0
     - not routed
     - not compared
   * - 2026-12-27-top-synth-names, partition
     - ccm_port
     - rebuilt from an empty build at 4 threads through sign-off (SIGNOFF PASS with --record)
     - +4.3
     - 0
     - +12.5 ps
     - 0
     - 0 judged
     - 11,221
   * - 2026-12-27-top-route-3
     - ccm_top
     - the global route of 2026-12-26-top-route-2 detail-routed (bounded at 18 iterations), ECO pass without repair, final stage, GDS, then the sign-off run
     - -346.2 slow, -61.9 fast (routed, extracted, each corner alone)
     - -273,738 slow
     - -168.7 ps slow, -209.3 ps fast (clock latency 291 to 1,006 ps)
     - 0
     - 3 (M2 shorts)
     - not compared (the final stage's figure counts fill)
   * - 2026-12-27-top-route-3, current flow
     - ccm_top
     - placement and tree on commit 2cc8f5d (partition pins balanced, root delay by measured steps), then the global-route stage
     - -55.8 placed; -33.7 after the tree
     - -3,898 placed; -2,113 after the tree
     - met at both corners after the tree
     - 0 (global route)
     - not routed
     - not compared
   * - 2026-12-27-top-route-3, partition
     - ccm_port
     - tree to views again on the current scripts, then sign-off (SIGNOFF PASS with --record)
     - +7.4
     - 0
     - +12.5 ps
     - 0
     - 0 judged
     - 11,221
   * - 2026-12-26-top-route-2
     - ccm_top
     - 1.6:1 outline: the flow's global route with repair (make, 10,494 s), then the first detailed route (not ended after 4 hours)
     - -74.3 after repair; -312.3 after the reroute, slow alone
     - -162,718 after the reroute
     - -135.6 ps slow, -172.0 ps fast (clock latency 214 to 967 ps)
     - 0
     - 9 after 14 detailed iterations (83,229 after the first)
     - 18,836.5 after repair
   * - 2026-12-26-top-route-2, partition
     - ccm_port
     - detailed route, ECO, final and views again on the current scripts, then sign-off (SIGNOFF PASS with --record)
     - +6.0
     - 0
     - +10.3 ps
     - 0
     - 0 judged
     - 11,218
   * - 2026-12-26-top-outline-16
     - ccm_top
     - scratch outline of 1.6:1 through its tree, then a 20-round global route (probe, slow corner alone)
     - -67.5 placed; -68.0 after the tree; -261.7 on the route
     - -5,217 placed; -405 after the tree; -339,746 on the route
     - -94.1 ps (444) on the route
     - 0
     - not routed
     - not compared
   * - 2026-12-26-top-grt-timing
     - ccm_top
     - placement 12 and its tree through make on the partition's global-route views, from an empty build
     - -27.6 placed; -38.8 after the tree
     - -290 placed; -1,677 after the tree
     - met at both corners after the tree
     - 229,435 without rounds (scripts/grt_probe.tcl)
     - not routed
     - 17,724 after the tree
   * - 2026-12-26-top-grt-timing, global route
     - ccm_top
     - global route of placement 12 with its tree, 20 rounds (make, 6,826 s), timed a corner at a time
     - -641.1
     - -1,383,553
     - -452.9 ps slow, -441.7 ps fast (clock latency 248 to 1,205 ps)
     - 1,728
     - not routed
     - not compared
   * - 2026-12-26-top-grt-timing, partition
     - ccm_port
     - rebuilt from an empty build through sign-off (SIGNOFF PASS with --record)
     - +1.6
     - 0
     - +3.9 ps
     - 0
     - 0 judged
     - 11,210
   * - 2026-12-26-top-write-mux
     - ccm_top
     - placement 11 and its tree through make (write multiplexers under the bank channels, routing strip over the bank row)
     - -38.1 placed; -21.0 after the tree
     - -162 placed; -571 after the tree
     - met at both corners after the tree
     - 210,780 without rounds, 711 after 20 rounds without the tree
     - not routed
     - not compared
   * - 2026-12-26-top-write-mux, global route
     - ccm_top
     - global route of placement 11 with its tree, 20 rounds (make, 10,441 s)
     - -746.0
     - -1,573,363
     - -346.3 ps (3,277), both corners loaded
     - 1,567
     - not routed
     - not compared
   * - 2026-12-26-top-grt-20
     - ccm_top
     - global route of placement 10 with 20 rip-up rounds (make, 13,875 s)
     - -2,675.3
     - -3,046,016
     - -794.8 ps (6,157), both corners loaded
     - 64,487
     - not routed
     - not compared
   * - 2026-12-26-port-tree-trunk
     - ccm_port
     - the tree stage with a trunk of the partition's own (scratch, 4 threads, not kept)
     - -4.2
     - -9.8
     - met at both corners
     - not routed
     - not routed
     - not compared
   * - 2026-12-25-port-tree-study
     - ccm_port
     - the tree stage on the placed partition with -balance_levels and larger clusters (scratch, 4 threads)
     - -1.5 or met
     - not compared
     - not compared
     - not routed
     - not routed
     - not compared
   * - 2026-12-25-top-cts-5
     - ccm_top
     - clock tree, repair and the hold pass at the fast corner alone on placement 10, through make, 1,532 + 269 s
     - core_clk -81.6 slow, each corner alone (mesh_in_data into its input registers)
     - -474 (44 endpoints)
     - fast met; slow -17.3 (79 endpoints, mesh input registers)
     - not routed
     - not routed
     - 6,571 + 234 hold buffers
   * - 2026-12-25-top-placement-10
     - ccm_top
     - placement through make on the frozen RTL (ab91b53), 40 um bank channels, 8 threads, 2,727 s
     - core_clk -53.9 (mesh_out_ready into the mesh-out register's taken flag, 10 levels)
     - -543 (33 endpoints)
     - -35.3 with ideal clocks (543 endpoints)
     - 216,249 without rounds at the top's new adjustments (probe)
     - not routed
     - 126,596 cells, 16,430.5, 60.1%
   * - 2026-12-25-top-grt-rounds
     - ccm_top
     - global route of placement 9 with adjustments of 0.3 (M2), 0.25 (M3) and 0.15 above, ten rounds (scratch, 4 threads, 2,521 s)
     - not timed
     - not timed
     - not timed
     - 13,055 after 10 rounds (854 M2, 2,859 M4, 4,235 M6, 5,088 vertical in the bank channels)
     - not routed
     - as placement 9
   * - 2026-12-25-top-bank-turned
     - ccm_top
     - placement with the bank SRAMs turned by R90 to face the band, in pairs and split by half (scratch, 4 threads, RTL of ceb77dd)
     - core_clk -65.6 (pairs), -58.4 (split)
     - -8,673 (450 endpoints), -8,752 (443)
     - not timed
     - 510,032 (pairs) and 430,074 (split) without rounds, against 307,422 for placement 9
     - not routed
     - not compared
   * - 2026-12-25-top-route-1
     - ccm_top
     - global route (5 rounds, no repair, 1,824 s) and one detailed round on top-cts-4, through make
     - core_clk -630.7 on global-route parasitics (no repair)
     - -741,668 (6,160 endpoints)
     - -201.8 with both corners loaded (4,445 endpoints)
     - 120,348 after 5 rounds (23,426 M2, 37,888 M4, 36,015 M6)
     - 119,260 violations at 70% of the first round, stopped at 35.6 GB
     - not compared
   * - 2026-12-25-top-placement-9
     - ccm_top
     - placement and clock tree of the RTL of 9d750b8 at placement 8's settings (scratch, 4 threads)
     - core_clk -50.9 placed; -42.9 after the tree (SNP header into the mesh-out spare entry)
     - -4,092 placed (223 endpoints); -3,525 after the tree (352)
     - -51.2 fast after the tree (704 endpoints, gated-clock flops into the mesh-out register)
     - 134,247 on M2, 147,543 on M4 (probe)
     - not routed
     - 125,651 cells, 60.0%
   * - 2026-12-25-top-cts-4
     - ccm_top
     - clock tree and repair on placement 8 through make, 1,673 s
     - core_clk -129.9 (write request into SRAM write data)
     - -118,491 (2,096 endpoints)
     - -20.5 fast (489 endpoints); 6,216 hold buffers
     - not routed at this stage
     - not routed
     - not compared
   * - 2026-12-25-top-bank-row
     - ccm_top
     - placement experiments at density 0.60 (scratch, 4 threads): a north routing strip, and the read multiplexer ordered from bank 3
     - core_clk -68.3 (write request into an SRAM's write data)
     - -11,827 (743 endpoints)
     - not judged (ideal clocks)
     - 186,389 on M2, 193,648 on M4 (probe), against 225,916 and 238,189
     - not routed
     - not compared
   * - 2026-12-25-top-placement-8
     - ccm_top
     - detailed placement through make on commit 78c7e65, outline 1.8:1 (586.2 x 326.7 um), 2,883 s
     - core_clk -123.6 (mesh_out_ready into mesh_out_data, 13 levels)
     - -44,947 (699 endpoints)
     - not judged (ideal clocks)
     - 160,846 on M2, 191,866 on M4 (probe without extra rounds)
     - not routed
     - 126,563 cells, 60.1% with partitions and SRAMs
   * - 2026-12-25-top-placement-7
     - ccm_top
     - detailed placement through make on commit e0127f9 (floorplan of placement 6), 2,440 s
     - core_clk -154.3 (tracker side_resend into down_req_free, 18 levels); mesh_out_ready -142.0
     - -61,505 (785 endpoints)
     - not judged (ideal clocks)
     - 270,474 on M2, 272,864 on M4 (probe without extra iterations)
     - not routed
     - 127,042 cells, 66.8% with partitions and SRAMs
   * - 2026-12-25-port-route-7
     - ccm_port
     - ECO repair on route 6 (clock leaves split, 270 cells), final, GDS, views; SIGNOFF PASS
     - core_clk +1.6 (sign-off SS)
     - 0
     - +3.9 FF
     - 0
     - 0 (router)
     - 574,119 um of wire
   * - 2026-12-25-top-placement-6
     - ccm_top
     - floorplan experiment on placement 5's netlist: packed mesh pins, 30 um bank channels, density 0.45
     - core_clk -66.8 (scan input); -62.0 functional (drain_valid into mesh_out_data)
     - -8,692 (548 endpoints)
     - not judged (ideal clocks)
     - 210,734 on M2, 225,985 on M4 (probe without extra iterations)
     - not routed
     - 124,987 cells, 66.6% with partitions and SRAMs
   * - 2026-12-25-top-cts-3
     - ccm_top
     - clock tree and repair on placement 5, partition's route-6 views, 1,060 s
     - core_clk -317.3 (slow; up_dat_valid into a data buffer gate enable); -187.8 on mesh_out_ready
     - -146,747 (2,005 endpoints)
     - -1.5 fast, 1 endpoint; 5,706 hold buffers
     - not routed
     - not routed
     - 130,933 cells, 67.1% with partitions and SRAMs
   * - 2026-12-25-top-placement-5
     - ccm_top
     - detailed placement on the 2:1 outline with routed views and the scan enable tree (RTL 23083b3 less eedb0d9), 3,288 s
     - core_clk -80.0 (scan_in to u_port3, no functional data); -56.2 functional (drain_valid into mesh_out_data, 16 levels)
     - -21,720 (670 endpoints)
     - not judged (ideal clocks)
     - 265,536 on M2, 257,274 on M4 (probe without extra iterations)
     - not routed
     - 122,311 cells, 66.5% with partitions and SRAMs
   * - 2026-12-25-top-grt-probe
     - ccm_top
     - global route of top-cts-2 without extra iterations; partition views checked
     - placed views give the partition's outputs 1 ns early (clock tree arc 1,014.9 ps)
     - 
     - 
     - 504,017 on M2, 302,279 on M4, 91,072 on M6 (horizontal, bus band)
     - not routed
     - 
   * - 2026-12-24-top-cts-2
     - ccm_top
     - clock tree and repair on placement 4, partition's routed views
     - core_clk -427.8 (slow; u_port0/up_link_active into the flush logic, 18 to 22 levels)
     - -523,663 (4,859 endpoints)
     - -9.5 fast, 16 endpoints; 6,267 hold buffers
     - not routed
     - not routed
     - 132,297 cells, 79.1% with partitions and SRAMs
   * - 2026-12-24-top-placement-4
     - ccm_top
     - detailed placement, mesh staging push without link state (commit c494b04)
     - core_clk -53.2 (mesh_out_ready input, 10 levels)
     - -6,015 (455 endpoints)
     - -0.4, 12 endpoints (ideal clocks)
     - not routed
     - not routed
     - 123,321 cells, 78.3% with partitions and SRAMs
   * - 2026-12-24-port-route-6
     - ccm_port
     - final views, GDS and sign-off on an empty build folder (commit 3ffb2a3); ECO repair crashed the router
     - core_clk -29.1 (sign-off SS; up_dat_ready input paths)
     - -643 (61 endpoints)
     - -5.5 FF, 3 endpoints
     - 0
     - 0 (router)
     - 573,831 um of wire
   * - 2026-12-24-top-placement-3
     - ccm_top
     - detailed placement, merged tracker (commit 353c8b7)
     - core_clk -60.0 (reservation free count, 24 levels)
     - -8,941 (476 endpoints)
     - -0.5, 25 endpoints (ideal clocks)
     - not routed
     - not routed
     - 122,037 cells, 78.2% with partitions and SRAMs
   * - 2026-12-24-bench-mutants-3
     - ccm_port, ccm_top
     - bench: request store tests, survivors listed
     - 
     - 
     - 
     - 
     - 
     - ccm_port 26 of 30, ccm_top 27 of 30 (all draws)
   * - 2026-12-24-top-cts
     - ccm_top
     - clock tree and repair, macro clock pins hung by arrival (old tracker netlist)
     - core_clk -486.3 (slow; partition outputs into clock-gate enables)
     - -815,667 (6,215 endpoints)
     - -20.8 slow, -11.0 fast; 6,069 hold buffers
     - not routed
     - not routed
     - 131,741 cells, 79.0% with partitions and SRAMs
   * - 2026-12-24-port-route-5
     - ccm_port
     - final views and GDS, sign-off run recorded
     - core_clk -24.6 (slow, extracted; input paths)
     - -641 (81 endpoints)
     - -3.8 fast, 1 endpoint
     - 0
     - 0 (router)
     - 573,712 um of wire
   * - 2026-12-24-port-route-4
     - ccm_port
     - final views and GDS; sign-off started at the session's end
     - core_clk -339.6 (slow, extracted; DAT header queue row clocks)
     - -15,124 (162 endpoints)
     - -240.5 slow, -225.3 fast
     - 0
     - 0 (router)
     - 596,982 um of wire
   * - 2026-12-24-port-route-3
     - ccm_port
     - final views and GDS, first full sign-off run (FAIL)
     - core_clk -24.2 (sign-off, func SS)
     - -797 (63 endpoints)
     - -10.7 FF (sign-off)
     - 0
     - 0 (sign-off deck, 45 windows)
     - 11,580 (72,462 cells, 58.0%)
   * - 2026-12-24-top-placement-2, run D
     - ccm_top
     - detailed placement
     - core_clk -46.7 (scan inputs); -41.2 functional
     - -3,228 (246 endpoints)
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 16,027 (123,040 cells, 78.3% with partitions and SRAMs)
   * - 2026-12-24-port-route-2
     - ccm_port
     - detailed route to 0 violations; database lost to a script edited during the run
     - core_clk -54.0 (slow, global route, propagated clocks)
     - -2,448 (134 endpoints)
     - -14.8, 92 endpoints
     - 0
     - 0 (router), antennas 0
     - 74,890 cells, 58.0%
   * - 2026-12-24-top-placement, run C
     - ccm_top
     - detailed placement
     - core_clk -128.1 (mesh_out_ready into the mesh interface)
     - -21,014 (751 endpoints)
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 15,978 (123,984 cells, 78.2% with partitions and SRAMs)
   * - 2026-12-24-top-placement, run A
     - ccm_top
     - detailed placement
     - core_clk -119.1 (tracker)
     - -127,140 (2,486 endpoints)
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 16,319 (127,635 cells, 78.5% with partitions and SRAMs)
   * - 2026-12-24-top-placement, run B
     - ccm_top
     - detailed placement, database not written
     - core_clk -84.1 (mesh_out_ready into the data buffer)
     - -2,090 (75 endpoints)
     - not judged (ideal clocks)
     - not routed
     - not routed
     - 15,865 (122,974 cells, 78.2% with partitions and SRAMs)
   * - 2026-12-24-port-route
     - ccm_port
     - clock tree and global route; detailed route stopped at 18,291 violations
     - core_clk -25.0 (slow, global route)
     - -165.2 (21 endpoints)
     - -85.2 fast, 919 endpoints
     - 0
     - not finished
     - 12,085 (80,850 cells, 60.2%)
   * - 2026-12-23-port-place
     - ccm_port
     - detailed placement
     - core_clk 0, tx_fclk -9.3
     - tx_fclk -733.7 (110 endpoints)
     - 0 failing
     - not routed
     - not routed
     - 10,657 (62,306 cells, 49.6%)
   * - 2026-12-23-ci-flow
     - ccm_port
     - detailed placement
     - core_clk 0, tx_fclk -18.8
     - tx_fclk -773.4 (119 endpoints)
     - 0 failing
     - not routed
     - not routed
     - 9,965 (58,861 cells, 49.7%)
   * - 2026-12-23-top-synth
     - ccm_top
     - synthesis, floorplan, grid, scan
     - not timed
     -
     -
     -
     -
     - 65,860 with the partitions' outlines (100,072 cells)
   * - 2026-12-23-port-first-placement
     - ccm_port
     - detailed placement
     - core_clk -43.0, tx_fclk -47.4
     - core_clk -25,721 (2,639 endpoints)
     - not judged (ideal clocks)
     - 0.10 placement density
     - not routed
     - 13,521 (89,008 cells synthesized)
   * - 2026-12-23-port-lane-fifo-depth
     - ccm_port
     - synthesis at depths 4, 5 and 6
     - not timed
     -
     -
     -
     -
     - 8,563, 8,731 and 8,965
   * - 2026-12-23-port-placement
     - ccm_port
     - detailed placement and abstract
     - core_clk +13.6, tx_fclk -18.8
     - tx_fclk -773 (119 endpoints)
     - not judged (ideal clocks)
     - 0.10 placement density, 0.56 routing estimate
     - not routed
     - 9,965 (58,861 cells, 49.7%)
   * - 2026-12-23-top-placement
     - ccm_top
     - global placement and setup repair; legalization failed
     - -306.7 (tracker)
     - -248,766 (3,768 endpoints)
     - not judged (ideal clocks)
     - not recorded
     - not routed
     - 20,272 after global placement (die 583.4 x 249.8 um)

Records
-------

The records of the runs named 2026-12-23-port-first-placement,
2026-12-23-port-lane-fifo-depth, 2026-12-23-port-placement,
2026-12-23-top-placement, 2026-12-24-port-route, 2026-12-24-port-route-2,
2026-12-24-port-route-3, 2026-12-24-port-route-4, 2026-12-24-top-placement,
2026-12-24-top-placement-2, 2026-12-24-bench-mutants and
2026-12-24-bench-mutants-2 are in files of those names.

2026-12-23-ci-flow
~~~~~~~~~~~~~~~~~~

The CI flow in a fresh clone, ``make -j 3`` of the partition's flow through
placement, both levels' early checks and the floorplan check, took 21.6
minutes. The partition synthesized to 55,453 cells and placed at 58,861
cells and 9,965 um2 with core_clk met; tx_fclk misses by 18.8 ps before any
clock tree. The top synthesized to 98,376 cells in 252 s. The floorplan check
passed (1,969 items) and failed, as it should, on its bad settings file
(routing to M6, utilization setting 65%). The early check of the top failed
only on output loads that no port entry stated; the configuration now
states 10 fF on every pin.

2026-12-23-port-place
~~~~~~~~~~~~~~~~~~~~~

The first placement of the full-size partition, on the RTL of 18:22 with
the storage rows clock-gated. Synthesis gave 58,603 cells (9,167 um2), against
26,000 planned. The first synthesis, before the queue rows were gated, had
89,008 cells and 11,979 um2, and placement then missed core_clk by 43 ps,
mostly from the transmit FIFO's full pointer into the flit choice
(22 levels). Between the two runs the storage rows were clock-gated, which
removed their hold multiplexers, and the transmit link changed too; the
second run met core_clk.

::

   clock      check     wns_ps       tns_ps    failing
   core_clk   setup        0.0          0.0          0
   tx_fclk    setup       -9.3       -733.7        110
   cells 62306
   cell_area_um2 10656.6
   core_area_um2 21492.0
   utilization_pct 49.6

The tx_fclk misses are the transmit data's zero-cycle window against the
falling tx_fclk edge at the pin, before any clock tree exists; they are for
the tree and the launch-flop placement to close. Utilization is 49.6%
against the 56% target because the outline was sized from the earlier,
larger netlist; the next floorplan is sized from this one. Not run: clock
tree, routing, extraction and the sign-off checks that need them.
Sign-off's early checks pass on this database (lock, taps, constrained,
exceptions, sdc).

2026-12-23-top-synth
~~~~~~~~~~~~~~~~~~~~

Top synthesis with the partition as a black box from its abstract gave
100,072 cells, against 18,000 planned and a sign-off bar of 54,000. The
tracker alone maps to about 44,000 cells (512 entries of state, port and
orphan flags with their per-entry updates, 64 write places and the
forwarding headers), and the data buffer and mesh interface to about 33,000
between them, almost all of it 256- and 512-bit data paths. The early check
found 120 drain-header registers fed by header bits that the partition
ties off; the top now clears those fields itself. Placement of the top was
started and has no result yet.

2026-12-23-bench and 2026-12-23-mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ccm_top.toml --only design,bench,mutants -j 4``: the
nine bench runs pass in 61 s of processor time (the workload prints
``FIGURE mesh_flits_per_kcycle 1000``), and mutants took 1,244 s. The all
draw caught 21 of 30 (bar 26) and the control draw 18 of 20 (bar 14).
Survivors include a REQ place count under-reported when several places
free in one cycle, header bits that the bench never sets, and the reset
value of a transmit synchronizer. The bench then got full-width addresses,
a credit check at rest, a partner that withholds its lock and a run that
fills every transmit request store. The second run
(``--out build/signoff/bench2-mutants``) caught 23 of 30 in the all draw and
17 of 20 in the control draw. Three survivors are argued equivalent at the
ports, not proved; the others need fourfold contention on one bank half and
a timed check that the request store's free entry raises mesh_in_ready. The
item stays pending.
