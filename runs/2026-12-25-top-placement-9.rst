2026-12-25 top-placement-9
==========================

The top's RTL of commit 9d750b8 (the mesh-out register's select in ten
groups, commit 44339fa, and the read multiplexer ordered from bank 3,
commit 9d750b8) placed and given its clock tree on the settings of
2026-12-25-top-placement-8 (1.8:1, density 0.45), in a scratch checkout at
4 threads, not through make. The credit reservation of commit 1308a2c is
not in it.

.. list-table::
   :header-rows: 1

   * - Slow corner unless named
     - placement 8 / top-cts-4 (RTL of e0127f9)
     - this run
   * - placement: core_clk WNS / TNS (endpoints), ideal clocks
     - -123.6 ps / -44.9 ns (699)
     - -50.9 ps / -4.1 ns (223)
   * - placement: global-route overflow M2 / M4 / M6, no extra rounds
     - 160,846 / 191,866 / 39,197
     - 134,247 / 147,543 / 25,520
   * - after the tree: setup WNS / TNS (endpoints)
     - -129.9 ps / -118.5 ns (2,096)
     - -42.9 ps / -3.5 ns (352)
   * - after the tree: hold at the fast corner
     - -20.5 ps (489)
     - -51.2 ps (704)
   * - registers' mean latency (the script's estimate)
     - 670.2 ps
     - 677.8 ps

With the two RTL changes, setup after the tree is within the 44 ps that
the milestone allows at placement, and the mesh-out select is gone from the
worst paths. The worst are now the SNP headers into the mesh-out spare
entry (10 levels) and the data buffer's up_dat_ready into the partition.

Hold at the fast corner is worse. Every miss seen is a flop on a gated
clock (read slots, spare entry) into the plain flops of the mesh-out
register, whose clock comes earlier. The tree step repairs hold with both
corners loaded and leaves them; repair at the fast corner alone is the
next change to try. Insertion stays above 600 ps, as in top-cts-4.
