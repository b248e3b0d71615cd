# ccm_top settings of the clock-tree stage

# Clock trees, LVT like the flops. The partitions' core_clk pins are
# balanced by the latency that their timing views give.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 12
set cts_cluster_diameter 20
# Double-spaced wires on the tree's root nets only
set cts_ndr root_only
# SRAMs are clocked this far ahead of the registers' mean, in ps, for the
# 50 ps hold of their inputs; their read paths gain as much
set sram_clock_lead 40
set macro_clock_buffer BUFx16f_ASAP7_75t_L
# Hold is repaired at the fast corner alone (cts_hold.tcl), and the hold
# buffers of the tree stage's repair, which runs with both corners loaded,
# come out first. That repair put up to seven buffers on mesh input paths:
# afterwards, timed a corner alone, u_mesh_if/in_data[116] had +333 ps of
# hold at slow and +159 ps at fast, and its setup at slow was -198.3 ps,
# the stage's worst (run record top-synth-names).
set corner_hold_only 1
