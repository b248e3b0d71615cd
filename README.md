# Torusknot-CCM

Torusknot-CCM is the coherent link credit manager of one socket of a
four-socket server CPU, on ASAP7 at a 1.125 GHz core clock. It terminates four
x16 coherent links with forwarded-clock PHY interfaces, checks and decodes
their 512-bit flits, holds remote requests in a 512-entry tracker until the
socket's mesh completes them, buffers incoming data lines until the mesh
takes them, and keeps the credits on every link and toward the mesh. The link
partition `ccm_port` is hardened once and placed four times in `ccm_top`.

![ccm_port after placement](runs/ccm_port_placed.png)

The design is **not signed off**. It is at its first placement: the RTL is
complete at full size and passes its testbench, the partition is placed with
core_clk setup met, and routing, the clock trees and the sign-off runs are
still to come. What is open is listed under *Status* and in signoff/pending.

## Targets and results

Figures name the run that made them (runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Mesh drain, workload | at least 950 flits per 1000 cycles | 1000 | 2026-12-23-bench (`+test=workload`) |
| ccm_port cells (synthesis) | planned 26,000; sign-off bar 78,000 | 55,453 | 2026-12-23-ci-flow |
| ccm_top cells (synthesis, partitions apart) | planned 18,000; sign-off bar 54,000 | 98,376 | 2026-12-23-ci-flow |
| core_clk setup at placement, ccm_port, SS | WNS no worse than -44 ps | met (0 endpoints failing) | 2026-12-23-ci-flow |
| tx_fclk window at placement, ccm_port | within 120 ps of the falling edge | -18.8 ps, 119 endpoints (before the clock tree) | 2026-12-23-ci-flow |
| Utilization, ccm_port | 56% | 49.7% | 2026-12-23-ci-flow |
| Utilization, ccm_top | 52% | not placed yet | |
| Mutants, all draw / control draw | 85% / 70% | 77% / 85% | 2026-12-23-mutants |
| Protocol model check | no error, each under 5 minutes | pass, 3 models in 3m20 | `make model` |
| Insertion, skew, lane spread, IR drop, SLVT share | see the specification | not measured (no clock tree or routing yet) | |

## Status

- RTL: every unit of the specification at full size, one module per file,
  with SRAMs, clock gates and synchronizers behind wrappers.
- Testbench: ten self-checking runs against a reference model, all
  passing in about 24 s.
- Physical design: ccm_port through placement with scan stitched per clock
  domain; ccm_top through floorplan, power grid and scan.
- Both levels are far above the plan's cell estimates. The DAT header
  queue alone (64 headers in flops) is larger than the plan's whole ingress
  unit, and the tracker's per-entry state is larger than the plan's tracker.
  The specification's "Sizes and margins" gives the reasons.
- Not yet done: clock trees, routing, extraction, the sign-off runs, the
  hand-off views, and the project's own scripts for scan flush, the
  four-state reset check, flat timing, lane skew and SLVT share.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks on ccm_top, the ccm_port flow through placement, sign-off's early checks on both levels, and the floorplan check |
| `make bench` | the testbench runs with Verilator, outside sign-off |
| `make model` | the Murphi models (outside CI) |
| `make port-place`, `make top-place` | the flow of one level up to placement; each stage restarts only when its inputs change |

The project needs the tools of this machine kind: `signoff` (the sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, and rumur from Debian for
`make model`. `build/` holds every result and can be a link to a cache
folder.

## Documents

- doc/specification.rst: the specification, with the derivation of every
  size and margin
- doc/interface.rst: ports, the bus between the levels, registers and the
  outcome where requests meet
- doc/integration.rst: notes for the chip team
- doc/design_review.rst: review findings and the runs that cover them
- doc/model_check.rst: the protocol model check
- runs/README.rst: the run table and records
