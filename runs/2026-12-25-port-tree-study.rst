2026-12-25 port-tree-study
==========================

The top's core_clk insertion cannot meet 600 ps while the partition's own
tree spans 277 to 384 ps behind its pin at the slow corner (285 to 402 ps
routed), because the top's stubs to the four partition pins take 216 to 306
ps. Five scratch runs of the partition's tree stage on its placed database
(4 threads, about 570 s each, then each corner timed alone, commit fc00924's scripts) looked for a
cheaper tree without a change of floorplan.

.. list-table::
   :header-rows: 1

   * - Tree option
     - latency at slow (min / max)
     - latency at fast
     - core_clk setup at slow
   * - as built (clusters of 12 within 20 um)
     - 276.6 / 383.7 ps
     - 164.9 / 233.0 ps
     - -1.5 ps (1)
   * - -balance_levels
     - 276.6 / 383.7 ps
     - 164.9 / 233.0 ps
     - -1.5 ps (1)
   * - -balance_levels, clusters of 20 within 40 um
     - 272.5 / 382.9 ps
     - 160.2 / 228.1 ps
     - met
   * - -delay_buffer_derate 0.5
     - 276.6 / 383.7 ps
     - not read
     - -1.5 ps (1)
   * - -no_insertion_delay
     - 158.5 / 401.8 ps
     - not read
     - -44.4 ps (145), hold -86.6 ps (33)

No option moved the latest register. The earliest is in the DAT header
queue next to the clock pin at the partition's north edge, and the latest is
a transmit lane's slot register at the south edge, 166 um away, behind its
slot's clock gate. The tree builder's latency balancing between the root
tree and the gated trees (CTS-0036, 35 delay buffers) puts three delay
buffers on that branch, 74 ps at the slow corner, and one more beside the
lanes::

   27.2  591.1 v delaybuf_26_core_clk/Y (BUFx16f_ASAP7_75t_L)
   23.6  614.7 v delaybuf_27_core_clk/Y (BUFx16f_ASAP7_75t_L)
   23.4  638.1 v delaybuf_28_core_clk/Y (BUFx16f_ASAP7_75t_L)
   ...
   27.4  757.8 v u_tx_lanes/delaybuf_16_core_clk/Y (BUFx16f_ASAP7_75t_L)
   32.9  790.7 v u_tx_lanes/g_lane[3].u_lane.g_slot[0].u_slot_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

Without the balancing (-no_insertion_delay) the spread doubles, so the
balancing is needed but aims at the latest gated tree. Not tried: a trunk of
the partition's own that reaches the south edge before it splits, and the
slot clock gates hung one level earlier. No setting was changed.
