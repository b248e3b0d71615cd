# Torusknot-CCM

Torusknot-CCM is the coherent link credit manager of one socket of a
four-socket server CPU, on ASAP7 at a 1.125 GHz core clock. It terminates four
x16 coherent links with forwarded-clock PHY interfaces, checks and decodes
their 512-bit flits, holds remote requests in a 512-entry tracker until the
socket's mesh completes them, buffers incoming data lines until the mesh
takes them, and keeps the credits on every link and toward the mesh. The link
partition `ccm_port` is hardened once and placed four times in `ccm_top`.

![ccm_top after placement, partitions and SRAMs in grey](runs/ccm_top_placed.png)

The design is **not signed off**. The partition has been routed to GDS and
run through `signoff run` twice (2026-12-24-port-route-3 and -4); the top is
placed and not yet routed. What is open is listed under *Status* and in
signoff/pending.

## Targets and results

Figures name the run that made them (runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Mesh drain, workload | at least 950 flits per 1000 cycles | 1000 | bench, `+test=workload` |
| ccm_port cells (synthesis) | planned 26,000; sign-off bar 78,000 | 55,453 | 2026-12-23-ci-flow |
| ccm_top cells (synthesis, partitions apart) | planned 18,000; sign-off bar 54,000 | 100,172 | `make top-synth`, see the specification's "Cell counts" |
| core_clk setup at placement, ccm_port, SS | WNS no worse than -44 ps | -1.4 ps (1 endpoint) | 2026-12-24-port-route-4 (placement) |
| core_clk setup at placement, ccm_top, SS | WNS no worse than -44 ps | -41.2 ps on functional paths; -46.7 ps on scan inputs, which the flow times at the functional period | 2026-12-24-top-placement-2, run D |
| tx_fclk window, ccm_port | within 120 ps of the falling edge | met after the tree, both corners (46.9 ps setup slack, slow) | 2026-12-24-port-route-2 |
| Utilization, ccm_port | 56% | 49.7% placed, 58.0% after hold repair at global route | 2026-12-23-ci-flow, 2026-12-24-port-route-2 |
| Utilization, ccm_top | 52% | 49.8% with its SRAMs | 2026-12-24-top-placement, run A, `scripts/floorplan_report.tcl` |
| core_clk insertion and skew, ccm_port alone | 600 ps, 100 ps | 375 ps, 134 ps after the tree, slow | 2026-12-24-port-route-2 |
| rx_fclk insertion and skew, ccm_port | 350 ps, 80 ps | 209 ps, 44 ps after the tree, slow | 2026-12-24-port-route-2 |
| Receive capture spread, lane and port | 40 ps, 80 ps | 27.8 ps, 39.8 ps after the tree, slow | 2026-12-24-port-route-2 |
| Mutants, all draw / control draw (ccm_top) | 85% / 70% | 90% (27 of 30) / 90% (18 of 20), before the mesh-out and ingress changes | 2026-12-24-bench-mutants-2 |
| Coverage, lines / branches | 90% / 90% | 99.91% / 99.74% (ccm_top) | 2026-12-24-bench-mutants |
| Scan flush, every chain | all chains shift | ccm_port 6 of 6, ccm_top 29 of 29 (netlists after the scan stage) | `tb/scan/run_scan_flush.sh` |
| Four-state reset check | no control output unknown | 0 unknown at both levels | `make xcheck` |
| Protocol model check | no error, each under 5 minutes | pass | `make model` |
| SLVT share | at most 32% | 17.6% ccm_port, 10.3% ccm_top, placed | 2026-12-23-ci-flow and 2026-12-24-top-placement run A, `scripts/floorplan_report.tcl` |
| Mutants, ccm_port's draw | 85% | 80% (24 of 30) | 2026-12-24-port-route-3 (sign-off) |
| IR drop, ccm_port | 0.8% | 0.24% | 2026-12-24-port-route-3 (sign-off) |
| core_clk setup and hold, ccm_port routed, extracted, SS / FF | met | -24.2 ps setup (sign-off, func SS), -10.7 ps hold (FF); the later run -339.6 / -240.5 ps | 2026-12-24-port-route-3, -4 |
| Power, ccm_port, workload at SS | | 14.06 mW | 2026-12-24-port-route-3 (sign-off) |
| Flat timing, core_clk through the hierarchy, top IR drop | see the specification | not measured (top not routed) | |

## Status

- RTL: every unit of the specification at full size, one module per file,
  with SRAMs, clock gates and synchronizers behind wrappers. The tracker is
  pipelined for 888 ps; the queues' row gates no longer wait for the other
  level's ready.
- Testbench: ten self-checking runs against a reference model, all
  passing in about 24 s, with planted faults that each run must catch.
- Physical design: both levels through placement with scan stitched per
  clock domain, and the chains taken leaf by leaf after the clock tree
  (hold buffers in the partition 9,535 to 2,835). The partition is routed
  to GDS with its final views: 2026-12-24-port-route-3 (RTL 736c17e) misses
  setup by 24 ps and hold by 11 ps at sign-off; 2026-12-24-port-route-4
  (current RTL) placed and built its tree clean, but the DAT header queue's
  row clocks grew by up to 460 ps in routing, and it misses by hundreds of
  picoseconds. The top's placement meets the -44 ps bar on functional
  paths; its clock tree, routing and sign-off have not run.
- Both levels are far above the plan's cell estimates; the specification's
  "Cell counts" gives the breakdown. The top's cells fail sign-off's size
  bar, and signoff/pending says so.
- Not yet done: the top's routed GDS and sign-off run, the partition's
  timing closure, flat timing on extracted netlists, the top's IR drop with
  the chip's feed points, RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks on ccm_top, the ccm_port flow through placement with its scan flush, sign-off's early checks on both levels, the floorplan check and the four-state reset check |
| `make bench` | the testbench runs with Verilator, outside sign-off |
| `make model` | the Murphi models (outside CI) |
| `make port`, `make top` | the flow of one level to its final database and GDS; each stage restarts only when its inputs change |
| `make port-place`, `make top-place` | the same, up to placement |
| `make signoff` | every level to GDS, `signoff run` on the partition and then the top, and the project's own checks (hours; outside CI) |
| `make own-checks` | flat timing, lane skew, utilization, channels and SLVT share on the final views |
| `make scan-flush`, `make xcheck` | scan shift through every chain, and the four-state reset check |
| `make own-checks-cases`, `make gatesim-cases` | each own check must fail on its bad input in tests/cases |

The project needs the tools of this machine kind: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA
(`sta`), Yosys with read_slang, Verilator, Icarus Verilog and KLayout, and
rumur from Debian for `make model`. `build/` holds every result and can be a
link to a cache folder.

## Documents

- doc/specification.rst: the specification, with its floorplan, clocks and
  power, and the derivation of every size and margin
- doc/interface.rst: ports, the bus between the levels, registers and the
  outcome where requests meet
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: review findings and the runs that cover them
- doc/model_check.rst: the protocol model check
- runs/README.rst: the run table and records
