2026-12-24-bench-mutants-2
==========================

Fourth round of mutants on the top bench. We ran
``signoff run signoff/ccm_top.toml --only mutants -j 2`` on the committed
RTL and bench (``--out build/mutants``), added one check, and ran it again
(``--out build/mutants2``). The RTL did not change between the two runs, so
the draw is the same. Both runs are in /var/cache/ccm-wt-bench.

::

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   survivor 14 (all): rtl/common/ccm_sync.sv:15: u_port1.u_tx_lanes.read_side_up_q stuck at 1 in 'if (!rst_n) begin', in the logic of u_port1.u_tx_lanes.u_read_side_up_sync.meta
   survivor 17 (all): rtl/port/ccm_tx_lanes.sv:39: bit 2 of '{1'b0, count} + step' stuck at 1 in 'shifted ^ (shifted >> 1)', in the logic of u_port1.u_tx_lanes.write_gray_q

First beat after a transmit reset
---------------------------------

Both transmit survivors change only when the first beat leaves after a
transmit reset. Survivor 14 lets the core side write as soon as its own
reset synchronizer releases, without waiting for the read side, so the
first beat can leave one tx_clk edge early. Survivor 17 sets bit 2 of the
write pointer that the read side sees, so the read side takes the third
beat for half full and starts one core cycle late. Neither breaks the
link, and the specification gave no time for the first beat, so the
previous record called them invisible.

The first beat does come at a fixed point, though, which an integrator can
use. The specification's transmit lanes now give it, stage by stage: on
the ninth or tenth rising pN_tx_clk edge after pN_tx_rst_n and core_rst_n
are both high, depending on where the core_clk edges fall between the
tx_clk edges, plus up to three edges in silicon for synchronizers that
resolve late. The bench checks every transmit release in every run against
edges 9 and 10, and resets_min gained eight transmit resets that end just
after a tx_clk edge, with the next core_clk edge stepped through eighths of
its period, two for each port. In resets_min the releases of every port
fall on both edges::

   port 1: first beat after a transmit reset on tx_clk edge 9 6 times, on edge 10 7 times

Two faults in tests/cases show that the check fails on a bad design:
bench_tx_lanes_ready_early (the flag tied high, caught at edge 8 in
resets_min) and bench_tx_start_late (the pointer bit stuck, no beat by
edge 10). All 16 bench faults are caught. In the second mutants run
resets_min caught survivor 14 and link caught survivor 17.

What still survives
-------------------

The three other survivors of the all draw change nothing at a port, so no
check can catch them:

- Survivor 6 sets the mesh-in DAT stage's count during a flush. The count
  reaches only the port's mesh_in_ready flop, which is ANDed with
  up_link_active, and a flush is exactly the time when up_link_active is
  low.
- Survivor 28 lets the top's register block serve a request again in the
  cycle of its acknowledge. The ring node has already latched the first
  read data and drops its request at that acknowledge. No register has a
  side effect on read, and the repeated write puts the same value into
  SCRATCH.
- Survivor 23 favours port 0 among the writers of data SRAM 5. The arbiter
  still grants every cycle in which a port asks, and a port asks for one
  half SRAM at most every four cycles, so every half still waits at most
  three cycles. Only the order of writes within those cycles changes, and
  with it which port's line reaches mesh out first, which the interface
  leaves free.

The control draw's two survivors are those of the previous record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (build/mutants)
     - After (build/mutants2)
   * - Mutants, all draw (bar 26)
     - 25 of 30
     - 27 of 30
   * - Mutants, control draw (bar 14)
     - 18 of 20
     - 18 of 20
   * - Bench runs, processor time
     - 19.1 s
     - 21.0 s

The processor times are from the binaries of ``tb/run_bench.sh`` on a quiet
machine. Sign-off's bench check (``--only design,bench``, ``--out
build/bench-signoff``) reported 27.6 s for the ten runs on a quiet machine
and 46 s while the machine carried a load of about eight. The second figure
is over its 40 s advice, so it depends on the machine's load. Both bars
are met, so the row ccm_top:mutants has left signoff/pending. Coverage and
gatesim were not run again for this change.
