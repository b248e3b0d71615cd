# ccm_top settings of the team's stages

# Floorplan
set core_utilization 0.52
# Growth through the clock tree and repair, on top of the scan flops
set area_growth 1.15
# Width over height that the outline aims at. At 2:1 the bus band was
# 75 um, and global route still wanted 118% of M2 and 82% of M4 there and
# along the bank row, so the extra height of 1.8:1 goes to the band.
set die_aspect 1.6
set core_margin_rows 4
# Rows stop this far from a macro, across and along the rows. Two rows
# along them leave the 2 um strips with rows for the port buffers.
set macro_row_halo {2.0 0.54}
# Plain channels between partitions, and the strips of top rows south of
# the partitions and north of the bank row, which hold the port buffers
set partition_channel 6.0
set south_strip 2.0
set north_strip 2.0
# Routing strip without rows between the bank row and the north strip
set bank_route_gap 10.0
# Band between the partitions and the bank row for the four buses, the
# crossbar and the mesh interface
set bus_band 31.0
# Pin channel of the tracker SRAM pair, and the shared channel of each bank
# pair for its write muxes and read registers. At 17 um the bank channels
# overflowed horizontally at global route, and at 30 um they were the last
# overflow after ten rounds, vertical as well as horizontal, since each
# carries the four ports' write data up and the bank's read data down.
set tracker_channel 12.56
set bank_channel 40.0
# Keep-out at the north-east corner for the chip's monitors
set keepout_size 25.0

# Scan chains of the top's own flops, numbered as at the ports
set scan_chains {24 core_clk 25 core_clk 26 core_clk 27 core_clk 28 ring_clk}

# The data buffer's write multiplexers: found this many levels behind the
# SRAMs' data pins, set in this many rows under their bank's channel, this
# far below the SRAMs
set write_mux_depth 3
set write_mux_rows 120
set write_mux_gap 1.0

# Placement. The top's own area is at about 35%, so the cells spread below
# the 0.58 that had packed them along the partitions' edges.
set place_density 0.45
# Setup repair works on the worst fifth of the failing endpoints, which
# bounds its run time on the top
set repair_tns_percent 20
# Timing-driven placement alone: the routability passes took most of an hour
# on the top and left its congestion where it was
set place_routability 0
# One timing-driven reweight, late in the spreading. Each one runs a full
# repair_design, single-threaded, which took over an hour at the top's
# first (9,515 buffers on 4,449 nets).
set place_timing_reweight {30}
# Bin of the scan enable tree's buffers, about 40 flops each
set scan_enable_bin 10.0
# Tie cells at most this far from their loads, in um
set tie_separation 5.0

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

# Timing repair after the tree, in ps
set setup_margin 5
set hold_margin 5

# Routing
set max_routing_layer M7
set max_supply_layer M7
# Share of each layer's tracks that global routing leaves free. The
# partition's 0.5 on M2 and 0.25 above left 120,348 units of overflow after
# five rounds at the top, whose own cells stand at about 30% beside the
# partitions and so take far fewer tracks for their pins. With these and ten
# rounds a placement on this outline came to 13,055.
set route_layer_adjustment {M2 0.3 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set grt_congestion_iterations 20
set grt_allow_congestion 1
# The router drops the tree's non-default rule eight nets a round on
# overflow, and the top has 252 such nets, so they route without it
set route_clock_ndr 0
# Setup is repaired on the global route's parasitics. On a route without
# rip-up rounds the tracker's worst path read 150 ps slower than on
# placement's estimates, mostly one weak driver on a long wire. Hold is not
# repaired here. After the rounds the clock nets' detours spread the
# registers' latency from 444-689 ps to 248-1205 ps, which hold buffers
# cannot mend, and with both corners in one session the gated clocks take
# the slow corner's latency at the fast one too.
set grt_repair 1
set grt_hold_repair 0
# The kit's LEFs have no antenna rules and no diode cell
set antenna_diode ""
set antenna_ratio_margin 20
