2026-12-24 top-placement-2
==========================

Run D: ccm_top placed on 6 threads (4,265 s, 2.1 GB) on the RTL of commit
cf42070, in which mesh out runs through a two-entry queue so that the
arbiter, the pops and drain_ready read only flops and mesh_out_ready reaches
the queue's enables and valid flops in about five levels. The partitions
came in as the placed views of the partition's 05:18 placement (RTL
736c17e); their pins and outline are the same as in the later partition
RTL. The floorplan is run C's.

::

   clock      check     wns_ps       tns_ps    failing
   core_clk   setup      -46.7      -3227.6        246
   core_clk   hold        -4.6        -12.7          6
    -46.7     6  scan_in[24] -> u_tracker/slot_fields[1][265]$_DFFE_PP_/SI
    -46.3     5  scan_in[19] -> u_port3/scan_in[1]
    -41.2     9  u_mesh_if/in_valid$_SDFF_PN0_/QN -> u_mesh_if/gen_port[1].u_dat_stage.out_data[81]$_DFF_P_/D
    -41.0    17  u_tracker/head_slot[0][3]$_DFFE_PP_/QN -> u_tracker/forward_store[0][149]$_DFFE_PP_/D
   cells 123040
   utilization_pct 78.3

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ps)
     - TNS (ps), endpoints
     - Worst functional path
   * - C (before)
     - -128.1
     - -21,014, 751
     - mesh_out_ready into the mesh interface and data buffer
   * - D
     - -46.7
     - -3,228, 246
     - -41.2, mesh-in DAT staging; -41.0, tracker write head to the
       forwarding store

mesh_out_ready has left the failing paths. The three worst endpoints are
scan inputs, which the flow times at the functional period with scan_en
free; in sign-off's functional mode scan_en holds them idle and in shift
mode the period is 10 ns. The worst functional path, -41.2 ps, is within
the -44 ps bar. Next are the tracker's write head into the forwarding store
(16 to 18 levels) and into the entry state, which an RTL change on its own
branch (one-hot row registers for the head) aims at, not yet merged or
placed.

The layout picture runs/ccm_top_placed.png is this run's. The tracker still
spreads from its column into the area north of u_port0 and u_port1.

Not run: the top's clock tree, routing and sign-off.
