2026-12-25 top-placement-8
==========================

The top through make on commit 78c7e65, the RTL of placement 7 on a 1.8:1
outline (586.2 x 326.7 um, 8 threads, placement 2,883 s). Beside it, an
experiment on the same netlist and outline at a placement density of 0.60
(4 threads, 2,786 s, scratch checkout, not through make).

Cause
-----

Placement 7's global route, written out as guides and summed by band
(scripts/grt_probe.tcl, scripts/guide_demand.py), put all the horizontal
overflow between the partitions' north edges and the north edge of the die.
Before derating, M2, M4 and M6 were at 35%, 52% and 32% of their tracks and
the vertical layers below 34%, so the block is short of horizontal tracks
where its buses run, not of tracks in all. Above y = 235 um, 510 mm of the
horizontal wire belonged to the data buffer. Its worst cells lie over the
two back-to-back SRAM pairs (bank0_hi with bank1_lo, bank1_hi with
bank2_lo), where only M6 runs horizontally. Their nets are the banks' read
data on the way to the read multiplexer and the buffers that repair put on
it. The 1.8:1 outline gives the extra 32 um of height to the bus band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Slow corner, ideal clocks
     - placement 7 (2:1, density 0.45)
     - this run (1.8:1, density 0.45)
     - experiment (1.8:1, density 0.60)
   * - core_clk WNS / TNS (endpoints)
     - -154.3 ps / -61.5 ns (785)
     - -123.6 ps / -44.9 ns (699)
     - -83.8 ps / -11.1 ns (649)
   * - worst path
     - side_resend into down_req_free
     - mesh_out_ready into mesh_out_data
     - bank_busy into a bank SRAM's address
   * - global-route overflow M2 / M4 / M6 (no extra rounds)
     - 270,474 / 272,864 / 50,970
     - 160,846 / 191,866 / 39,197
     - 225,916 / 238,189 / 40,359
   * - cells, utilization with partitions and SRAMs
     - 127,042, 66.8%
     - 126,563, 60.1%
     - not compared

.. image:: ccm_top_congestion_placement8.png

The taller outline took a third off the overflow and 31 ps off the worst
path. The denser placement packs the tracker into the middle of the band
and gains 40 ps, but overflows more. In both, the middle of the band (y 210
to 250 um) carries about half the wire of the rows next to the partitions
and next to the SRAMs. Of the overflow counted by gcell, 40,206 of 53,339
units lie between y 261 um and the north edge and 10,769 along the
partitions' north edges (y 163 to 196 um).

This run also reports core_rst_n into mesh_in_ready at -118.5 ps. The path
runs through the reset synchronizer's test-mode multiplexer, which the
flow leaves free for scan, and does not exist in either sign-off mode.

Not done: the clock tree of this placement runs next. Neither a north
routing strip above the bank row nor a read multiplexer ordered along the
row had been tried when this was written.
