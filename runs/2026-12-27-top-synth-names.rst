2026-12-27 top-synth-names
==========================

The build folder was empty at the start of this run (a new machine), so
both levels were built again from the frozen RTL through make. The
OpenROAD stages now run at a pinned thread count for each level (commit
686e615: the partition at 4, the top at 8), so that the partition runs
beside the top's synthesis and placement. Four things came of it: the
partition signed off again, the top's synthesis keeps its register names,
a probe of the top's clock routing layers, and a fix to the top's hold
repair after its tree.

Partition
---------

make from an empty build (commit 686e615, 4 threads)::

    ccm_port synth                 170.9 s
    ccm_port 3_place               587.1 s
    ccm_port 4_cts                 428.4 s
    ccm_port 5_1_grt               792.2 s
    ccm_port 5_2_route           4,476.2 s   12.3 GB
    ccm_port 5_3_eco             2,339.1 s   14.0 GB (extraction 63.7 s apart)
    ccm_port 6_final               330.8 s
    ccm_port abstract, 6_final     121.0 / 122.2 / 117.6 s (slow / fast / typical)

At 4 threads the detailed route took 75 minutes, against about 20 at 8.
The final stage meets setup and hold at both corners, each corner alone,
and the transmit window at the pins has 53.2 ps of setup and 52.2 ps of
hold slack at slow (62.8 and 84.3 ps at fast).
``signoff run signoff/ccm_port.toml -j 4 --record`` (3,691 s) ended in
SIGNOFF PASS (26 groups): setup +4.3 ps and hold +12.5 ps (+7.4 and
+12.5 ps with the detailed route at 8 threads in run
2026-12-27-top-route-3), 14.54 mW, 11,221 um2 of cells, 564,505 um of
wire; runs/signoff.csv is renewed from it. Six mutants survived (6, 20,
24 and 30 of the all draw, 100 and 109 of the control draw), within the
draws' bars.

The top's comparison with the RTL
---------------------------------

The sign-off command's rtl group, run alone on the top's scan-stage
database (a scratch configuration naming that database and the partition's
placed views; 473 s), repeated the miss of the first routed top: 3,716 of
19,027 registers' next states and 1,920 of 6,114 SRAM inputs differed, 480
registers of the RTL and 185 of the netlist had no partner. The registers
without a partner are array elements: the netlist has
``u_data_buffer.holdoff[0][0]`` to ``holdoff[0][7]`` where the RTL has
``holdoff[0][0]`` to ``holdoff[3][1]`` (four counters of two bits). The
synthesis's memory report lists 46 register arrays, among them holdoff as
one word of 8 bits, the tracker's head_slot_onehot as one of 64 and its
forward_store as one of 584: Yosys's memory pass had widened arrays that
are read in parallel into wide words, and their flops took the word's
name.

The top's synthesis now maps register arrays to flops in its canonicalize
step, before the memory pass (flow/ccm_top/synth_canonicalize.tcl, ORFS
SYNTH_CANONICALIZE_TCL: ``memory -nomap -nowiden``, ``memory_map``), so
every flop keeps its element's name. Same flop count (18,867 DFF
cells), 0.1% less cell area (66,723 um2 against 66,815). The rtl group on
that synthesized netlist alone (402 s)::

                                   before (scan netlist)   after (synthesized netlist)
    registers that differ           3,716 of 19,027          2,063 of 19,214
    SRAM inputs that differ         1,920 of 6,114           none
    RTL registers without partner     480                       68
    netlist registers without one     185                       30

What is left without a partner: bits that one side keeps and the other
finds constant or equal (the tracker's in_slot is named ``[p][0..2]`` in
the check's reading of the RTL and ``[p][1..7]`` in the netlist; the data
buffer's eight read_bank copies, which the netlist merges), registers that
the RTL reading names at the top and the netlist inside the data buffer
(down_line_grant_valid), and three of the four holdoff counters, whose
names are the same on both sides. 1,344 of the 2,063 are the data buffer's
line slots. The item stays in signoff/pending with these figures.

Top placement on the new netlist
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - netlist before (2026-12-27-top-route-3)
     - netlist with element names
   * - setup placed (ideal clocks)
     - -55.8 ps, 240 endpoints, -3.90 ns
     - -73.4 ps, 182 endpoints, -5.36 ns
   * - cells placed / utilization of the core
     - 130,457 / 53.6%
     - 128,709 / 53.5%
   * - placement time (8 threads)
     - 2,760 s
     - 2,858 s

.. image:: ccm_top_placed_names.png

Clock routing layers (probe)
----------------------------

The earlier netlist's tree came out exactly as in run 2026-12-27-top-route-3
(-33.7 ps, 169 endpoints, -2.11 ns at slow), so its database served for
two global routes of 20 rounds without repair (scripts/grt_probe.tcl with
ROUNDS=20 TIMING=1 CORNER_VIEW=slow, 4 threads, side by side), the clock
nets on M4 to M7 (the flow's default) and on M5 to M7, whose resistance
the tree is built on:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner alone
     - tree, placement estimates
     - route, clock on M4-M7
     - route, clock on M5-M7
   * - global route time
     -
     - 2,995 s
     - 3,503 s
   * - overflow / wire length
     -
     - 0 / 3,280,953 um
     - 0 / 3,285,853 um
   * - core_clk setup
     - -33.7 ps, 169, -2.11 ns
     - -293.8 ps, 6,001, -398.6 ns
     - -323.0 ps, 5,131, -298.0 ns
   * - core_clk hold
     - met
     - -70.5 ps, 265
     - -97.7 ps, 232
   * - core_clk latency (all sinks)
     - 515.5 to 733.6 ps
     - 543.2 to 880.6 ps
     - 552.6 to 916.4 ps

Taking M4 away from the clock nets did not stop the latency growing on the
route: the latest register (a data-buffer staging register) is 35 ps later
on M5 to M7, and setup and hold are worse. The clock nets stay on M4 to
M7 (flow/ccm_top/settings_grt.tcl says so); grt.tcl, detail_route.tcl and
eco.tcl take a level's clock_routing_layers and pre_global_route step from
its settings where given (commit 686e615). The latency gained on the route
(147 ps at the latest register, 28 ps at the earliest SRAM) is thus not the
rounds' detours around M4 alone; it is still to be found.

Hold repair after the tree
--------------------------

On the new netlist the tree stage gave -198.3 ps of setup at slow over
1,209 endpoints (-24.2 ns), against -33.7 ps on the earlier netlist. The
worst paths all run from mesh_in_data pins into u_mesh_if's in_data
registers, through seven BUFx2 hold buffers. The stage's hold repair, run
with both corners loaded, began at -133.5 ps on in_data[306] and stopped
with RSZ-0064 after 456 buffers; the fast-corner pass (cts_hold.tcl) then
added 564. Timed a corner at a time afterwards, in_data[116] has +333.0 ps
of hold at slow and +159.2 ps at fast: the two-corner pass had repaired
hold that neither corner alone shows. The input budget counts from the
mean clock arrival (``at_mean_arrival``), here a gated register at
695.2 ps, and in_data[116] is clocked at 635.7 ps.

The top's tree stage now takes the two-corner pass's hold buffers out
again in cts_hold.tcl and repairs hold at the fast corner alone (commit
031e9d2; flow/ccm_top/settings_cts.tcl sets corner_hold_only). The
partition's tree stage is unchanged (its hash is unchanged). Its first run
handed remove_buffers a list of cell objects, and the command removed
29,681 buffers where 3,108 were named, leaving 34,514 hold misses; that run
was stopped. The names now go in one by one and the stage fails unless the
count of removed instances equals the count named (commit cc8d045). On the
earlier netlist's tree, the names took out 3,318 buffers, and the object
list 30,814, which the count check stopped with an error.

make then ran the tree again (commit cc8d045, 1,563 s and 261 s). The
two-corner pass again stopped with RSZ-0064 after 456 buffers;
cts_hold.tcl took out 3,108 hold buffers, found 1,319 hold misses at the
fast corner alone and put in 3,579 buffers. Each corner alone afterwards:

.. list-table::
   :header-rows: 1

   * - Figure
     - two-corner hold repair
     - hold repaired at fast alone
   * - core_clk setup at slow
     - -198.3 ps, 1,209 endpoints, -24.2 ns
     - -136.7 ps, 1,197 endpoints, -23.9 ns
   * - core_clk hold at slow
     - -7.1 ps (1)
     - -6.6 ps (2)
   * - core_clk setup and hold at fast
     - met
     - met
   * - core_clk latency, slow / fast
     - 538.4 to 747.9 ps / not read
     - 538.4 to 747.9 ps / 334.6 to 465.6 ps

The worst paths now run from mesh_in_class[1] into the mesh interface's
push registers (8 to 11 levels, -136.7 ps). The mesh inputs are budgeted
from the mean clock arrival with a -min of 0, and their capture registers
are clocked after it at fast, so their hold at fast still costs buffers
that setup at slow cannot afford; that is the next thing to mend, by the
capture registers' clock or by the inputs' paths. The global-route stage
on this tree was started and had not ended when this record was written.

The worst path, timed a corner alone on placement parasitics, shows where
the budget goes. The input delay counts from the reference register's
clock pin, a gated register of the mesh interface, which the late derate
puts at 695.2 ps at slow, while the early derate puts push[1][0]'s clock at
611.4 ps; no reconvergence credit is given between the two, so 83.8 ps of
the period go to the clocks before any logic. At fast the same pins sit at
375.2 ps and 425.0 ps for hold, and the hold buffers on mesh_in_class[1]
(three BUFx2 in series) then add to the slow path. The 5% derates act on
the whole 600 to 750 ps of insertion, so a shorter tree, the
specification's 600 ps, is also the cure for the mesh inputs.

Not run
-------

The top's global-route stage, detailed route, ECO, final stage and
sign-off run on the new netlist: the global-route stage takes over three
hours at the top and the detailed route about five, more than was left of
the session. The top's first global-route stage on the new netlist was
stopped after 12 minutes, once the tree's hold over-repair was found.
