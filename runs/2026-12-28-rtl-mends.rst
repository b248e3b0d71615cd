2026-12-28 rtl-mends
====================

A new layout of both levels, from commit ccd53b7 (the partition's ECO Vt
stage from 1c32407), for three RTL defects, a constraint and a synthesis
change:

- the receive link loads the partner's locked and active fields from every
  CRC-good flit after lock, in STOPPED too (b091596);
- mesh_in_ready counts the cycle's transfer, not its own high value, as the
  message on the way (8bbcd0e);
- the data buffer arbitrates each SRAM a cycle ahead, so up_dat_ready is low
  at most three cycles in a row (5ae97ba);
- the transmit lane FIFO's pointer and word paths are each held to 500 ps
  (7cf18bb);
- the top's synthesis recodes no state register and merges no flop without
  a reset (ccd53b7).

The build folder was new (/var/cache, linked by hand), so the partition
ran from its synthesis. The top's first placement on commit 75e1977 was
stopped 57 minutes in, once the synthesis change was ready, and ran again.

Sign-off's function groups
--------------------------

``signoff run signoff/ccm_top.toml --only lock,design,bench,mutants,coverage
-j 4`` on commit 5ae97ba (a worktree without the lock, so lock was N/A)::

    PASS  design       14 of 14
    PASS  bench        23 of 23, 266 s
    PASS  coverage     lines 99.923 %, branches 99.52 %
    PASS  mutants      all 93.333 % (28 of 30), control 95 % (19 of 20)
        survivor 7 (all): ccm_mesh_in_line_stage.sv:56, flush constant
        survivor 28 (all): ccm_top_regs.sv:45, u_regs.served stuck at 0
        survivor 104 (control): ccm_data_buffer.sv:614, shared_grant

The three survivors are those argued in the README before; survivor 23 of
the earlier draw (the write arbiter's favoured update) has no counterpart,
since the data buffer's arbiters are now its own logic. all_req gives 997
flits per 1000 cycles (999 before), workload 1000.

Partition
---------

make at 4 threads, beside the top's stages::

    ccm_port synth                 219.5 s
    ccm_port 3_place               764.2 s
    ccm_port 4_cts                 498.8 s
    ccm_port 5_1_grt               848.0 s
    ccm_port 5_2_route           4,161.8 s   12.1 GB
    ccm_port 5_3_eco             5,834.2 s   13.9 GB (extraction 67.0 s apart)
    ccm_port 5_4_eco_vt             175.5 s
    ccm_port 6_final                343.1 s

The tree and the detailed route met setup and hold at both corners, and
the transmit window at the pins had 46.3 ps of setup and 50.3 ps of hold
slack at slow after the route. The ECO stage found -12.5 ps of setup over
12 endpoints and repaired it to +10.5 ps (22 cells resized, one clock leaf
split), but its detailed route then stopped on a pin without access
(``DRT-1231 Pin u_ingress/u_dathdr_queue/g_row[42].row_q[7]$_DFF_P_/D does
not have access point``) and routed every net again from its guides, which
took 80 minutes at 4 threads and gave back::

    ECO: repaired worst setup -11.6 ps, worst hold 14.0 ps, 0 clock pins over 60 ps
    -11.6  17  u_tx_link/pick_slot[0]$_DFFE_PP_/QN -> u_tx_link/send_crc[6]$_DFF_P_/D

The new ECO Vt stage (eco_vt.tcl) swaps the cells of the paths within the
margin to their SL flavour, which keeps every footprint and wire, so the
route stands::

    ECO Vt: worst setup -11.6 ps, worst hold 14.0 ps
    ECO Vt: round 0, 151 cells to SL, worst setup -26.3 ps
    ECO Vt: round 1, 101 cells to SL, worst setup 6.8 ps
    ECO Vt: after the swaps worst setup 6.8 ps, worst hold 8.1 ps

The first round made the worst path slower, since the SL cells' inputs load
their drivers more; the second took the drivers too. repair_timing with
``-sequence vt_swap`` crashed (segmentation fault) on the same database,
with and without the other -skip flags.

The final stage meets setup and hold at both corners, each corner alone:
+9.5 ps of setup at slow (u_ingress/u_dathdr_queue/read_ptr[1] into
out_data[16], 12 levels), and the transmit window at the pins has 44.1 ps
of setup and 52.3 ps of hold slack at slow (38.4 and 84.3 ps at fast).

``signoff run signoff/ccm_port.toml -j 6 --record`` (2,400 s, beside the
top's global route) ended in SIGNOFF FAIL on one group::

    FAIL  clocks       27 of 28 items passed
        fail port_skew/func/SS/core_clk: 0.061325 ns (at most 0.0444),
        u_ingress/u_dathdr_queue/out_data[47]$_DFFE_PP_/CLK at 0.2519, mean 0.3132;
        2 of 3625 port registers over
    PASS  slack        setup +3.1 ps (up_dathdr_pop to out_data[47]), hold +8.1 ps (FF)
    PASS  ir           0.257 % VDD, 0.280 % VSS
    PASS  power        14.53 mW
    PASS  mutants      86.667 % (26 of 30), control 90 % (18 of 20)
    PASS  drc, lvs, rtl, equiv, gatesim, crossings and 15 other groups

The same register is 41.5 ps early at TT and 28.8 ps at FF, within the
limit. The flow's final stage, before the ECO Vt stage, had it at 267.5 ps
at slow, so the ECO Vt stage, which swaps every cell of a failing path
including the launching clock's buffers, had brought it earlier: 48 clock
cells had gone to SL, as the second run below shows. Survivors of the partition's draws: 6, 19, 23 and 29 of the
all draw, 99 of the control draw.

Second sign-off run
~~~~~~~~~~~~~~~~~~~

The ECO Vt stage now leaves clock-tree cells and the flow's barred cells
alone (commit 3c28867): one round, 110 cells, setup -11.6 to +10.6 ps on
the ECO's extraction, hold unchanged at 14.0 ps. The final stage met setup
and hold at both corners (+10.7 ps at slow on down_dat_half into
u_tx_link/down_dat_ready), and the transmit window had 40.4 ps of setup and
50.3 ps of hold slack at slow. ``signoff run signoff/ccm_port.toml -j 6
--record`` (3,423 s, beside the top's global route)::

    FAIL  slack   fail setup/func/SS: -0.00014 ns (at least 0), down_dat_half to
                  u_tx_link/down_dat_ready$_SDFF_PN0_/D; 1 of 33173 endpoints miss
    PASS  clocks  port skew of core_clk 40.5 ps at SS, 29.9 at TT, 23.4 at FF;
                  clock slew 49.96 ps (the group failed only on the stale
                  pending row ccm_port:clocks, now removed)
    PASS  ir      0.257 % VDD, 0.265 % VSS
    PASS  power   14.4 mW
    PASS  mutants 86.667 % (26 of 30), control 90 % (18 of 20)
    PASS  drc, lvs, rtl, equiv, gatesim, crossings and 16 other groups

With the clock cells left alone the port skew is within its limit, so the
first run's miss came from the swapped clock buffers. The one path left
is an input whose budget sign-off counts from the mean clock arrival of the
port registers, which the flow's SDC stands in for with a reference
register: the flow read it 10.7 ps better. It stays in signoff/pending as
ccm_port:slack. runs/signoff.csv holds this run's figures. Mutant survivors:
6, 19, 23 and 29 of the all draw, 99 and 108 of the control draw. Lane FIFO
margin and receive spread on this final stage: 624.8 ps and 316.2 ps (d_ptr
160.4 ps, d_data 375.9 ps at slow); 37.8 and 57.8 ps at slow, 22.9 and
32.3 ps at fast.

Third sign-off run
~~~~~~~~~~~~~~~~~~

The SDC counts an input's budget from the port register nearest the mean
clock arrival. With both corners loaded the flow names one such register
for both, while sign-off names the nearest at each corner, which is why
the flow read +10.7 ps where sign-off read -0.14 ps. The ECO Vt stage now
swaps until paths from input ports have 20 ps and the rest 5 ps (commit
1a625dc): one round of 50 cells, worst setup +12.3 ps, from inputs
+21.1 ps, hold unchanged at +14.0 ps (207 s). The final stage met every
clock at both corners, with the transmit window at 40.4 ps of setup and
50.3 ps of hold slack at slow (38.4 and 84.3 ps at fast). ``signoff run
signoff/ccm_port.toml -j 6 --record`` with the row ccm_port:slack still in
signoff/pending said that nothing failed under it; with the row removed
(about 48 minutes, beside the top's global route)::

    PASS  slack   setup/func/SS 0.010331 ns, up_dathdr_pop to
                  u_ingress/u_dathdr_queue/out_data[33]$_DFFE_PP_/D
                  hold/func/FF 0.013981 ns; hold/func/SS 0.028854 ns
    PASS  clocks  port skew of core_clk 40.5 ps at SS (0 of 3625 over)
    PASS  ir      0.257 % VDD, 0.265 % VSS
    PASS  power   14.4 mW on the workload at SS
    PASS  mutants 86.667 % (26 of 30), control 90 % (18 of 20)
    SIGNOFF PASS ccm_port: 26 passed; not applicable: frozen, macros,
                 antenna, rebuilt, levels, goals, faults, record

runs/signoff.csv holds this run's figures. Mutant survivors are those of
the second run (6, 19, 23 and 29 of the all draw, 99 and 108 of the
control draw). The lane FIFO margin on this final stage is 624.8 ps at
slow (d_ptr 160.4 ps, d_data 375.9 ps).

Transmit lane FIFO margin (scripts/lane_fifo_margin.tcl, on the final
stage) against 1,336 ps at depth 4:

.. list-table::
   :header-rows: 1

   * - Corner
     - d_ptr
     - d_data (worst lane)
     - d_ptr + d_data + clock offsets (worst lane)
   * - slow
     - 160.4 ps
     - 376.4 ps
     - 636.1 ps
   * - fast
     - 78.7 ps
     - 191.4 ps
     - 318.8 ps

On the partition of run 2026-12-27-top-synth-names, built under the 888 ps
bounds, the same script read 167.0, 336.5 and 594.0 ps at slow. Receive
capture spread at the partition's pins: 37.8 ps in a lane and 57.8 ps in a
port at slow (22.9 and 32.3 ps at fast), against 40 and 80 ps; 24.6 and
39.1 ps in 2026-12-24-port-route-5.

Top
---

Synthesis with the new canonicalize step: 18,910 flops (18,867 before),
66,786 um2 of cells. The rtl group alone on the same netlist (byte for
byte, from a scratch synthesis of 8d99566 with the step; scratch
configuration naming that netlist and the partition's placed views)::

                                   step before        this step
    registers that differ           2,063 of 19,216      13 of 19,425
    RTL / netlist without partner   64 / 26              12 / 0
    macro inputs that differ        0 of 6,114           0 of 6,114

The 13 lie behind 12 flops without a reset that hold a constant 1 (the
mesh sources' port field in snp_q and rsp_q bits 62 and 63, and four bits
of the tracker's forward_store[1]), which synthesis removes. 160 registers
are decided by random cycles alone.

make at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - 2026-12-27-top-synth-names
     - this run
   * - setup placed (ideal clocks)
     - -73.4 ps, 182 endpoints, -5.36 ns
     - -71.4 ps, 395 endpoints, -11.09 ns
   * - cells placed / utilization of the core
     - 128,709 / 53.5%
     - 129,044 / 53.5%
   * - placement time
     - 2,858 s
     - 2,533 s
   * - setup after the tree
     - -136.7 ps, 1,197 endpoints, -23.9 ns
     - -121.6 ps, 443 endpoints, -7.19 ns
   * - hold after the tree, slow / fast
     - -6.6 ps (2) / met
     - met / met
   * - core_clk latency after the tree, slow / fast
     - 538.4 to 747.9 ps / 334.6 to 465.6 ps
     - 482.6 to 749.4 ps / 305.1 to 477.3 ps
   * - tree stage time (tree, hold)
     - 1,563 s, 261 s
     - 2,383 s, 187 s

The tree balanced the partition pins at 332.1 to 336.9 ps and put the
top's registers at a mean of 656.5 ps against 658.2 aimed (the partition's
port registers now sit 323.8 ps behind its pin, 339 before). The hold
stage took out 3,608 buffers of the two-corner pass and put in 3,905 at
fast alone.

The worst paths after the tree::

    -121.6  12  mesh_in_data[314] -> u_mesh_if/in_data[314]$_DFF_P_/D
    -108.0  11  mesh_in_class[1] -> u_mesh_if/push[3][2]$_DFF_P_/D
     -94.4  14  u_port0/up_dat_valid -> u_data_buffer/up_dat_ready[1]$_SDFF_PN0_/D
     -78.6  11  u_port0/up_dat_valid -> u_data_buffer/bank_busy[3]$_SDFF_PN0_/D

The data buffer's new path, from the partition's up_dat_valid through the
SRAM arbitration into up_dat_ready, is among them, as its module-alone
synthesis had warned (+87 ps against +289 ps before the change).

.. image:: ccm_top_placed_mends.png

The top's global-route stage started at 05:12 (make top-grt from the same
worktree, 8 threads). The global route itself ended without overflow
(3,185,507 um of wire); repair_design on its parasitics put in 2,882
buffers and resized 278 cells; at 07:39 repair_timing stood at -85 ps
setup over 3,477 endpoints, and the stage had not ended when the session
stopped, so it is lost.

CI's parts on this build
------------------------

Run by hand on this build rather than through .ci/run: sign-off's early
checks on the placed partition (placement, constrained, exceptions, sdc)
and on the top's synthesized netlist (exceptions, sdc, constrained) pass
with the new lane FIFO bounds; the floorplan check passes at both levels
(1,969 and 4,819 items) and fails on its bad settings; the four-state
reset check passes (0 unknown). The scan flush first stopped on the placed
partition::

    %Error-MODMISSING: build/gatesim/scan_ccm_port/ccm_port.v:224579:2: Cannot find file containing module: 'ICGx1_ASAP7_75t_SL'

Placement repair had swapped one of the partition's 266 clock gates to its
SL flavour, although the flow bars ICG cells from repair (set_dont_use), so
the flush now writes the L and SL models from the R model (commit 467c6b7),
and the six chains shift.

Not run
-------

The top's detailed route, ECO, final stage, views and sign-off on this
RTL: its global-route stage takes about three hours at 8 threads and its
detailed route about five. The top's views (make top-abstract) and the
receive capture spread at the block's pins (make lane-skew-top-slow) were
tried only on the tree database with placement estimates, 20.0 ps and
34.5 ps at slow. The ECO Vt stage has not run on a top.
