2026-12-24 port-route-3
=======================

The partition of 2026-12-24-port-route-2 (RTL 736c17e), taken on from its
global-route database to GDS, and the first full ``signoff run`` on it.
Routing now runs in two stages, ``5_1_grt`` (global route and repair) and
``5_2_route`` (antennas and detailed route), each writing its database, so
this run restarted detailed routing from the saved ``5_1_grt.odb`` outside
make (the same stage commands as the Makefile's, listed below). A clean
``make port`` from this commit would route again from the start.

Detailed route and final stage
------------------------------

On 8 threads detailed routing took 1 h 26 min and 25.6 GB: 21,233
violations after the first pass, 2,502 after the second, then 6 and 0. The
final stage was run for the first time and failed twice before it passed:
``filler_placement`` with LVT fillers only stopped at DPL-0050 (no filler
for SLVT rows), and 42,378 supply pins of clock, repair and port buffers
were on no net, because no stage after the power grid ran
``global_connect`` and the dont_touch port buffers are skipped by it. Both
are fixed in the flow (fillers of each Vt, ``connect_supplies`` at the end
of every stage).

.. list-table::
   :header-rows: 1

   * - Extracted, ps
     - slow
     - fast
   * - core_clk setup WNS (endpoints)
     - -33.5 (78)
     - met
   * - core_clk hold WNS (endpoints)
     - met
     - -10.7 (61)
   * - tx_data window, setup / hold slack
     - 55.3 / 50.4
     - 49.4 / 83.5

Sign-off
--------

``signoff run signoff/ccm_port.toml -j 4`` ended in SIGNOFF FAIL after 37
minutes. Passed: lock, size, placement, design, grid, lvs, parasitics,
corners, coverage (99.74% lines, 99.38% branches), bench, power (14.06 mW
on the workload at SS), ir (0.24% against 0.8%), routing (0 router
markers, 475,114 um of wire), drc (0 judged markers, 45 of 221 windows),
constrained, clocks, sdc.

.. list-table::
   :header-rows: 1

   * - Failed
     - Figure
     - Cause, and what was done
   * - slack
     - setup -24.2 ps func SS (63 endpoints, DAT header queue); hold -2.5 /
       -5.4 / -10.7 ps func SS / TT / FF on scan hops; shift hold -27.5 ps
       at the capture flops and removal -24.3 ps at the reset synchronizers
     - the shift SDC and the configuration left rx_data and the resets at
       the generic shift budget; both now keep their functional window and
       exceptions. The queue and scan misses were worked on in the RTL and
       the scan order (2026-12-24-port-route-4)
   * - electrical
     - slew 0.3222 ns against 0.32 at FF and SS on two transmit lane pins
     - not fixed
   * - equiv, rtl
     - 6 scan outputs and 16,420 registers differ
     - scan was not listed as inserted; now listed as at the top
   * - structure
     - 48 constant outputs, 48 unread inputs
     - the header fields that the top owns (72:62 and 95); listed
   * - crossings
     - 2,695 crossings without an entry
     - the configuration had none; nine entries written from the drafts
   * - exceptions
     - 5 of 32 exceptions without a reason in the shift SDC
     - each pair now has its reason
   * - gatesim
     - 0 of 20: RTL assertions fire at the first clock edge from an all-ones
       or random start state
     - the bench now starts every reset with a falling edge; all ten runs
       pass from both start states (RTL, Verilator)
   * - mutants
     - 24 of 30 (bar 26) on the partition's draw
     - open, signoff/pending
   * - record
     - runs/signoff.csv had no row
     - later runs use ``--record``

The layout picture is runs/ccm_port_routed.png (cells by unit, from the
final DEF).

Commands
--------

::

   LEVEL=ccm_port BUILD_DIR=build/ccm_port NUM_CORES=8 openroad -no_init -threads 8 -exit flow/scripts/detail_route.tcl
   STAGE=5_route CORNER_VIEW=slow|fast ... flow/scripts/corner_timing.tcl
   NUM_CORES=6 ... flow/scripts/final.tcl ; STAGE=6_final CORNER_VIEW=slow|fast ... corner_timing.tcl
   make -o build/ccm_port/6_final.odb build/ccm_port/6_final.gds
   ABSTRACT_STAGE=6_final CORNER_VIEW=slow|fast|typical ... flow/scripts/abstract.tcl
