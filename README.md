# Torusknot-CCM

Torusknot-CCM is the coherent link credit manager of one socket of a
four-socket server CPU, on ASAP7 at a 1.125 GHz core clock. It terminates four
x16 coherent links with forwarded-clock PHY interfaces, checks and decodes
their 512-bit flits, holds remote requests in a 512-entry tracker until the
socket's mesh completes them, buffers incoming data lines until the mesh
takes them, and keeps the credits on every link and toward the mesh. The link
partition `ccm_port` is hardened once and placed four times in `ccm_top`.

![ccm_top placed on the 1.6:1 outline (run 2026-12-28-rtl-mends), SRAMs and partitions in grey](runs/ccm_top_placed_mends.png)

The design is **not signed off**. The partition `ccm_port` is signed off
on the current RTL and flow (SIGNOFF PASS, run 2026-12-30-signoff-run):
built from an empty build by `make signoff`'s partition stages, it gave
the same sign-off figures as the build of run 2026-12-28-rtl-mends.

The top `ccm_top` has been routed to GDS once, in run
2026-12-27-top-route-3, on the RTL of commit ab91b53 (flow of commit
b9176a9), with timing, clock insertion and three shorts missed. Neither
mend of the RTL since then, mesh_in_ready at rest (commit 8bbcd0e) and the
data buffer's ready wait (commit 5ae97ba), is in any layout of the top.
The layout of the top on the current RTL has not finished, and no run of
`make signoff` has ended on the current flow: the latest
(2026-12-30-signoff-run) signed off the partition, took the top through
its global-route stage and was stopped in the top's detailed route, which
takes about five hours alone. The top's stages after its detailed route
(ECO, ECO Vt, final, GDS, views and sign-off) have not run on a routed top
of this flow; its ECO and ECO Vt stages have run only on a stand-in with
no routed wires (2026-12-30-eco-chain). The top's rows below that name a
routed top are of the earlier RTL. Every miss stands in signoff/pending
with its figure and run.

## Targets and results

Figures name the run that made them (runs/README.rst). SS and FF are the
slow and fast corners, each timed alone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Mesh drain, workload | at least 950 flits per 1000 cycles | 1000 | bench `+test=workload`, sign-off's bench group on commit 5ae97ba |
| Mutants, ccm_top, all draw / control draw | 85% / 70% | 93.3% (28 of 30) / 95% (19 of 20); survivors under *Open items* | sign-off's mutants group on commit 5ae97ba |
| Coverage, lines / branches | 90% / 90% | 99.92% / 99.52% (ccm_top) | sign-off's coverage group on commit 5ae97ba |
| ccm_port cells (synthesis) | planned 26,000; sign-off bar 78,000 | 55,942 | 2026-12-30-signoff-run |
| core_clk setup and hold, ccm_port routed, sign-off | met | met: setup +10.3 ps at SS (input up_dathdr_pop), hold +14.0 ps at FF and +28.9 ps at SS | 2026-12-30-signoff-run |
| tx_fclk window, ccm_port routed | within 120 ps of the falling edge | met: 40.4 ps setup and 50.3 ps hold slack at SS, 38.4 ps and 84.3 ps at FF | 2026-12-30-signoff-run |
| Transmit lane FIFO margin, ccm_port routed (specification, Sizes and margins) | d_ptr + d_data + clock offsets within 1,336 ps at depth 4 | 624.8 ps at SS, 316.2 ps at FF (d_ptr 160.4 ps, d_data 375.9 ps at SS, each bounded at 500 ps) | 2026-12-30-signoff-run, `make lane-fifo-margin-slow lane-fifo-margin-fast` |
| Receive capture spread at the partition's pins, lane and port | 40 ps, 80 ps | 37.8 ps and 57.8 ps at SS, 22.9 ps and 32.3 ps at FF | 2026-12-30-signoff-run, `make lane-skew-slow lane-skew-fast` |
| core_clk port skew and clock slew, ccm_port, sign-off | 44.4 ps, 60 ps | 40.5 ps at SS, 29.9 ps at TT, 23.4 ps at FF; clock slew 50.0 ps | 2026-12-30-signoff-run |
| IR drop, ccm_port | 0.8% | 0.26% VDD, 0.27% VSS | 2026-12-30-signoff-run |
| Power, ccm_port, workload at SS | | 14.40 mW | 2026-12-30-signoff-run |
| Mutants, ccm_port's draw | 85% / 70% | 86.7% (26 of 30) / 90% (18 of 20) | 2026-12-30-signoff-run |
| Cells, ccm_port, sign-off's count | at most 78,000 | 51,990 (buffers and ties aside); 11,256 um2 of cells | 2026-12-30-signoff-run |
| ccm_top cells (synthesis, partitions apart) | planned 18,000; sign-off bar 54,000 | 98,421 | 2026-12-25-top-placement-5; listed in signoff/pending, see the specification's "Cell counts" |
| ccm_top against the RTL (sign-off's rtl group) | every register and macro input equal | 13 of 19,425 registers differ (scratch synthesis of the current script) | 2026-12-28-rtl-mends |
| core_clk setup at placement, ccm_top, SS | WNS no worse than -44 ps | not met: -71.4 ps, 395 endpoints, -11.1 ns | 2026-12-30-eco-chain |
| core_clk setup and hold, ccm_top after the tree, SS / FF | met | not met: -121.6 ps setup at SS (443 endpoints, -7.2 ns), worst from mesh_in_data into the mesh interface; setup met at FF, hold met at both | 2026-12-30-eco-chain |
| core_clk setup and hold, ccm_top at global route, SS / FF | met | not met: -234.9 ps setup at SS (610 endpoints, -19.7 ns), worst from the data buffer's write stage into an SRAM's write data; hold -32.6 ps at SS and -65.3 ps at FF (not repaired in that stage); setup met at FF | 2026-12-30-signoff-run |
| core_clk insertion and skew through the hierarchy | 600 ps, 100 ps | not met: top registers 482.6 to 749.4 ps at SS after the tree on placement estimates, 504.4 to 813.1 ps at global route | 2026-12-30-eco-chain, 2026-12-30-signoff-run |
| core_clk setup and hold, ccm_top routed, SS / FF | met | not met on the earlier RTL: -346.2 ps setup and -168.7 ps hold at SS, -61.9 ps setup and -209.3 ps hold at FF | 2026-12-27-top-route-3 |
| Flat timing through the hierarchy, func, SS / FF | met; core_clk insertion 600 ps, skew 100 ps | not met on the earlier RTL: -346 ps setup and -182 ps hold at SS, -42 ps and -209 ps at FF; insertion 1,006 ps and skew 455 ps at SS | 2026-12-27-top-route-3 |
| Flat timing through the hierarchy, shift, SS / FF | met | not met on the earlier RTL: setup met; hold -139 ps at SS and -209 ps at FF on core_clk, -3 ps and -11 ps on rx_fclk | 2026-12-27-top-route-3 |
| Detailed route, ccm_top | no violation | 3 M2 shorts after 18 iterations, which fail LVS (earlier RTL) | 2026-12-27-top-route-3 |
| Receive capture at the block's pins, lane and port | 40 ps, 80 ps | not measured on a routed top; 20.0 ps and 34.5 ps at SS with the top's wires estimated from placement (a trial of the script) | 2026-12-28-rtl-mends |
| IR drop, ccm_top | 2.2% | not measured | |
| Scan flush, every chain | all chains shift | ccm_port 6 of 6 on the final netlist; ccm_top 29 of 29 on the tree-stage database, with the partition's final netlist | 2026-12-30-signoff-run, `make scan-flush` |
| Four-state reset check | no control output unknown | 0 unknown at both levels | 2026-12-30-signoff-run, `make xcheck` |
| Protocol model check | no error, each under 5 minutes | pass | `make model` |

## Hand-off

`make` builds every level and the block's views: the GDS
(build/ccm_top/6_final.gds), the LEF abstract and the Liberty views at
the slow, fast and typical corners (build/ccm_top/ccm_top.lef and
ccm_top_*.lib, `make top-abstract`, with each pN_tx_fclk as one inverting
arc from pN_tx_clk), the netlist and SPEF of each level
(build/*/6_final.v, 6_final_*.spef), the SDC of both modes in
constraints/, and the per-lane receive capture report at the block's pins
(build/checks/lane_skew_top_*.txt, `make lane-skew-top-slow
lane-skew-top-fast`). The integration notes list them. None of the top's
views has been written from a routed top of the current RTL yet.

## Open items

- The top's timing and clock insertion. The partitions' clock pins are
  fed from the core_clk pin at the north edge through stubs (332 to 337 ps
  at SS), the partitions' port registers sit 324 ps behind their pins, and
  the top's registers are delayed to match, so the tree is aimed at about
  658 ps against 600 (2026-12-28-rtl-mends). On the earlier route the
  registers' latency then spread from 291 to 1,006 ps, since the global
  route lengthens clock nets, for a cause not yet found. The mesh inputs are budgeted from
  the mean clock arrival, so their hold at FF costs buffers that setup at
  SS cannot afford. The specification's Clocking names a core_clk pin
  nearer the partition row as the remedy.
- The top's detailed route took five hours at 8 threads (42 GB,
  2026-12-27-top-route-3); at 12 threads its first iteration took 70
  minutes (2026-12-30-signoff-run). The top's global-route stage took
  3.1 hours in that run, so the top's stages from global route to
  sign-off do not fit one working session.
- The top's setup repair at global route ends on the data buffer's path
  from the partitions' up_dat_valid through each SRAM's arbitration to
  up_dat_ready, which the ready-wait mend brought in: -144 ps after 40
  iterations and no better in 3,460 more (2026-12-29-top-rebuild).
- The flow does not repeat from one machine to another. Of three builds
  of the partition from empty folders on the same RTL and stage scripts,
  the first and third entered the ECO stage at -12.5 ps and gave the same
  sign-off figures (2026-12-28-rtl-mends, 2026-12-30-signoff-run); the
  second entered it at -11.4 ps and missed sign-off's setup by 12.0 ps
  on an input path (2026-12-29-top-rebuild). On one machine the stages
  repeat byte for byte, and the cause of the difference is not found.
  The top, on the same RTL and scripts, came out of placement at -71.4 ps
  and of the tree at -121.6 ps (2026-12-30-eco-chain), against -67.3 ps
  and -82.5 ps (2026-12-29-top-rebuild).
- The earlier layout of the top (2026-12-27-top-route-3) was made by the
  flow at commit b9176a9, its detailed route run by hand with the bound of
  17 iterations that flow/ccm_top/settings_route.tcl now holds. It used no
  ECO script or metal change outside the flow, so none is kept.
- The rtl group's last 13 registers (signoff/pending).
- The top's cells are above sign-off's size bar (signoff/pending).
- Mutant survivors on commit 5ae97ba, each argued and not removed: 7 (a
  mesh-in line stage's flush constant inverted: the stage offers a stale
  high half while its port's link is down, the partition takes and drops
  it), 28 (the ring's served flag stuck at 0: a second register access in
  the next cycle, which writes SCRATCH with the same data and which the
  ring node no longer samples) and 104 (the shared-pool grant condition,
  which matters only with one shared line left and a port under its floor,
  while the other ports hold at most about 200 lines).
- Weaknesses of the testbench: no run of the top bench catches a planted
  fault in the reservation's arrival marks
  (tests/cases/tracker_tb__order_mark_set_without_waiter.patch), which the
  tracker unit bench catches; the data buffer's four-cycle ready wait, were
  it to return, is caught in every run by the replay of its pattern
  (bank_wait), while the random load (random_load) runs one seed and,
  without its bias of lines toward one bank, passed the RTL before the mend
  at 2 of 9 seeds (2026-12-29-top-rebuild); the link
  unit bench reads LINK_STATUS at fixed times after a CRC error and does
  not measure how soon the partner fields follow; the first beat after a
  transmit reset is derived for depths 5 and 6 but simulated at depth 4
  alone.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks on ccm_top, the ccm_port flow through placement with its scan flush, sign-off's early checks on both levels, the floorplan check and the four-state reset check |
| `make bench` | the testbench runs with Verilator, outside sign-off |
| `make unit-cases` | the unit testbenches, each with its bad inputs from tests/cases |
| `make model` | the Murphi models (outside CI) |
| `make port`, `make top` | the flow of one level to its final database, GDS and views; each stage restarts only when the content of its inputs changes |
| `make port-abstract-grt` | the partition's views from its global route, on which the top is placed, given its tree and routed while the partition is detail-routed |
| `make signoff` | every level to GDS, `signoff run` on the partition as soon as it is built and on the top after it, and the project's own checks; a level that fails to build or to sign off stops neither the other level nor the own checks, and make fails at the end, naming each level's verdict (hours; outside CI) |
| `make signoff-ccm_port`, `make signoff-ccm_top` | one level's flow and its `signoff run` (the top's after the partition's) |
| `make own-checks` | flat timing, receive capture spread (partition and block pins), transmit lane FIFO margin, utilization, channels and SLVT share on the final views |
| `make scan-flush`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make own-checks-cases`, `make gatesim-cases` | each own check must fail on its bad input in tests/cases |

The project needs the tools of this machine kind: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA
(`sta`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and
rumur from Debian for `make model`. `build/` holds every result and can be a
link to a cache folder. Each level's OpenROAD stages run at a pinned
thread count (`CORES_ccm_port`, 4, and `CORES_ccm_top`, 8, in the Makefile,
with 12 for the top's detailed route, `CORES_ccm_top_route`), since a stage
repeats exactly only at the same count.

## Documents

- doc/specification.rst: the specification, with its floorplan, clocks and
  power, and the derivation of every size and margin
- doc/interface.rst: ports, the bus between the levels, registers and the
  outcome where requests meet
- doc/integration.rst: notes for the chip team, with the hand-off views
- doc/design_review.rst: review findings and the runs that cover them
- doc/model_check.rst: the protocol model check
- runs/README.rst: the run table and records
