2026-12-26 port-tree-trunk
==========================

A scratch study of the partition's core_clk tree on its placed database
(commit f6c05fc, 4 threads, each corner timed alone with placement
parasitics), following 2026-12-25-port-tree-study. The aim was a partition
tree short enough for the top's 600 ps of insertion and 100 ps of skew,
since the top's stubs to the partition pins already take 216 to 306 ps.

The variant kept the tree builder's trees below the clock gates and its
register leaf buffers, removed the 125 buffers above them, and drove the
gates and leaves from a trunk of the partition's own: a BUFx16f at the
clock pin, a spine buffer every 40 um down the pin's column, 73 tap
buffers of at most eight like endpoints within 20 um, and BUFx4 delay
buffers ahead of the early taps, counted from the measured arrivals at the
slow corner. The leaf buffers were BUFx12 and BUFx16f, since a BUFx8 leaf at
a fanout of 13 took 45 to 55 ps.

.. list-table::
   :header-rows: 1

   * - core_clk, 14,669 register clock pins
     - as built
     - trunk
   * - latest arrival at slow, min / mean / max (ps)
     - 325.1 / 359.6 / 383.7
     - 300.0 / 330.5 / 349.0
   * - skew at slow (early min to late max)
     - 107.0 ps
     - 95.6 ps
   * - latest arrival at fast, min / mean / max (ps)
     - 192.1 / 214.1 / 233.0
     - 185.8 / 206.7 / 229.6
   * - setup at slow, WNS / TNS / endpoints
     - -1.5 ps / -1.5 ps / 1
     - -4.2 ps / -9.8 ps / 4
   * - hold at slow and fast
     - met
     - met
   * - clock buffers (delay buffers)
     - 1,968 (35)
     - 2,201 (275)
   * - hold buffers of the stage
     - 6,060
     - 4,679

The latest registers are no longer the transmit lanes, whose own branch
takes 267 to 304 ps and which the builder had padded by 63 to 94 ps, but the
rows behind the large gated trees: the staging rows, the DAT slots and the
DAT header queue, about eight stages of 30 to 40 ps from the pin. The
staging rows' gated tree alone takes about 130 ps, because their flops
spread about 60 um from the gate. Smaller clusters, gates moved to the
middle of their flops and gates hung one level up gave nothing. A buffer
at the pin ahead of the builder made it skip the net (CTS-0105).

The trunk takes 35 ps off the latest register and brings the partition's
own skew under 100 ps, but 349 ps behind the pin leaves the top's insertion
over 600 ps, and it costs 2.7 ps of setup on four input paths. It was not
kept: it would need the partition routed and signed off again and the top
rebuilt from its tree, for less than the top needs. Not checked: routing,
extraction, clock slew and capacitance on the trunk nets, shift mode and
sign-off.
