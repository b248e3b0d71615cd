# Partition pins

set die [$block getDieArea]
set corner_gap [expr {2 * $core_margin}]

# PHY on the south edge: lane 0 at the west end, each lane's receive and
# transmit bits together, the clocks and resets in the middle
set phy {}
for {set lane 0} {$lane < 16} {incr lane} {
    if {$lane == 8} {
        lappend phy rx_fclk rx_rst_n tx_clk tx_fclk tx_rst_n
    }
    foreach bus {rx_data tx_data} {
        for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
            lappend phy "$bus\[$bit\]"
        }
    }
}
place_pin_row $phy M5 south [expr {[$die xMin] + $corner_gap}] [expr {[$die xMax] - $corner_gap}]

# Bus to the top on the north edge, up bus to the west of the core clock and
# down bus to the east
set up {up_link_active up_req_valid up_req_resend}
set up [concat $up [bus up_req_hdr 96] up_req_ready up_snp_valid [bus up_snp_hdr 96] up_snp_ready]
set up [concat $up up_rsp_valid [bus up_rsp_hdr 96] up_rsp_ready]
set up [concat $up up_dat_valid up_dat_half [bus up_dat_line 8] [bus up_dat_data 256] up_dat_ready]
set up [concat $up up_dathdr_valid [bus up_dathdr_line 8] [bus up_dathdr 96] up_dathdr_pop]
set up [concat $up up_line_want up_line_free_valid [bus up_line_free 8]]
set down {down_line_grant_valid}
set down [concat $down [bus down_line_grant 8] down_ans_valid [bus down_ans_kind 2] [bus down_ans_tag 10]]
set down [concat $down [bus down_req_free 4] down_req_valid [bus down_req_hdr 96] down_req_ready]
set down [concat $down down_snp_valid [bus down_snp_hdr 96] down_snp_ready]
set down [concat $down down_rsp_valid [bus down_rsp_hdr 96] down_rsp_ready]
set down [concat $down down_dat_valid down_dat_half [bus down_dat_hdr 96] [bus down_dat_data 256] down_dat_ready]
set north [concat $up core_clk core_rst_n $down]
set north_start [expr {[$die xMin] + $corner_gap}]
set north_end [expr {[$die xMax] - $corner_gap}]

# Pins on every third M5 track at most leave room to reach them. A narrower
# partition takes M3 in turn with M5.
set m5_tracks [expr {($north_end - $north_start) / (0.048 * $dbu)}]
if {[llength $north] <= $m5_tracks / 3} {
    set north_layers M5
} else {
    set north_layers {M5 M3}
}
place_pin_row $north $north_layers north $north_start $north_end

# Ring in and test on the west edge, ring out on the east edge
set west [concat ring_clk ring_rst_n [bus node_id 2] ring_in_valid [bus ring_in_data 8] scan_en test_mode [bus scan_in 6] [bus scan_out 6]]
place_pin_row $west M4 west [expr {[$die yMin] + $corner_gap}] [expr {[$die yMax] - $corner_gap}]
place_pin_row [concat ring_out_valid [bus ring_out_data 8]] M4 east \
    [expr {[$die yMin] + $corner_gap}] [expr {[$die yMax] - $corner_gap}]
