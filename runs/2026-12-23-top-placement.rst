2026-12-23 top-placement
========================

ccm_top with the four partitions as hard macros from the abstract of
2026-12-23-port-placement (LEF of the placed partition, one Liberty view a
corner, each written in its own session).

Floorplan
---------

The partitions are 124.8 x 165.8 um, so the row of four with the 46 um
tracker column and seven 6 um channels sets the width, not the bank row
(359 um) and not the 2:1 target. The height is the stack of the 2 um south
strip, the partitions, the 31 um bus band, the bank row and a 2 um north
strip, which is a little more than the 52% target asks for.

::

   Synthesized: 98376 instances, 12712.0 um2 standard cells, 96606.7 um2 macros, scan adds 1234.6 um2
   Top area: own 57484.3 um2 ((12712.0 + 1234.6) um2 x 1.15 + 13853.3 um2 SRAMs, at 0.52), partitions 82753.4 um2
   Top rows: partitions 581.2 um, banks 359.0 um, stack 247.6 um high
   Die 583.362 x 249.750 um, core 581.202 x 247.590 um

Both placements stopped in legalization. The first (without the north
strip, with routability-driven global placement) ran for 100 minutes:

::

   [INFO DPL-0034] Detailed placement failed on the following 166 instances:
   [INFO DPL-0035]  output2862
   [ERROR DPL-0036] Detailed placement failed.

The 166 cells were port buffers. We first took them for the mesh pins
over the bank row, which then stood flush with the core's north edge, so
we moved the row 2 um south and gave those pins a strip of top rows as on
the south edge. The routability passes took most of the hour and left the
congestion estimate where it was (weighted congestion 1.29), so the second
attempt placed timing-driven only. It reached legalization in 50 minutes
and failed the same way, on 165 port buffers (83 input, 82 output).

The real cause is the row halo around macros. Rows stopped 2 um from every
macro in both directions, which removed every row of the 2 um strips, so
the buffers of the PHY and mesh pins had no row within the legalizer's
27 um. The halo along the rows is now two rows (0.54 um). A floorplan made
with it has five rows in the strip under each partition and above each
bank; the placement on it has not been run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis
     - 189 s
     - 0.7 GB
   * - floorplan
     - 16 s
     - 1.0 GB
   * - power grid
     - 87 s
     - 2.1 GB
   * - scan
     - 59 s
     - 1.2 GB
   * - placement, first attempt
     - 6,024 s (failed in legalization)
     - 2.9 GB
   * - placement, second attempt
     - about 3,000 s (failed in legalization)
     - not recorded

Timing
------

Before setup repair, global placement gave

::

   [INFO RSZ-0094] Found 4267 endpoints with setup violations.
   WNS -461.810  TNS -422147.6  worst u_tracker/decided_entry[0][2]$_DFF_P_/D

Setup repair on a fifth of the failing endpoints then ended at

::

   final | ... | -306.671 | -19579.6 | -248766.1 | 3768 | u_tracker/decided_entry[0][1]$_DFF_P_/D

The first attempt's repair over every endpoint ended at -344 ps (worst
endpoint u_tracker/forward_store[0][327]). Nearly all failing
endpoints are in the tracker: the allocation's search over the 512-entry
free vector (decided_entry), the per-entry state updates (state_low) and
the forwarding store. These need pipelining in the RTL; the flow cannot
recover 400 ps at 888 ps.

Not run: a legal placement of the top, and so its timing report per clock,
the floorplan check on a placed top, the clock tree and everything after
it. The floorplan check passes on the top's scan database (4,819 items).
