2026-12-23 port-lane-fifo-depth
===============================

LANE_FIFO_DEPTH may be 4, 5 or 6, and is to be set to bring the partition
nearest its planned 26,000 cells. We synthesized ccm_port at each depth with
the same settings.

.. list-table::
   :header-rows: 1

   * - LANE_FIFO_DEPTH
     - Cells
     - Area (um2)
   * - 4
     - 55,453
     - 8,563
   * - 5
     - 55,645
     - 8,731
   * - 6
     - 56,691
     - 8,965

Every extra slot adds cells, and the partition is over twice its planned
size at any depth, so the default of 4 stays. The three runs were made a few
minutes apart while the receive link was still being edited, so the step
from 4 to 5 may include an RTL change. The direction of the result does not
depend on it, since each slot adds 512 flops.
