# Top outline: partitions in a row along the south edge with the tracker
# column between u_port1 and u_port2, the bank row along the north edge, and
# the top's own cells at the utilization target in what is left

set port_master [$db findMaster ccm_port]
set bank_master [$db findMaster fakeram7_64x256]
set tracker_master [$db findMaster fakeram_256x64]
set port_width [$port_master getWidth]
set port_height [$port_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set tracker_width [$tracker_master getWidth]
set tracker_height [$tracker_master getHeight]
set channel [expr {round($partition_channel * $dbu)}]

set sram_area [expr {8 * [master_area $bank_master] + 2 * [master_area $tracker_master]}]
set port_area [expr {4 * [master_area $port_master]}]
set own_area [expr {(($cell_area + $scan_area) * $area_growth + $sram_area) / $core_utilization}]
puts [format "Top area: own %.1f um2 ((%.1f + %.1f) um2 x %.2f + %.1f um2 SRAMs, at %.2f), partitions %.1f um2" \
    $own_area $cell_area $scan_area $area_growth $sram_area $core_utilization $port_area]

# Widths that the rows need: partitions and column with a channel at each
# side of each, and the bank pairs with their shared channels up to the
# keep-out
set column_width [expr {2 * $tracker_width + round($tracker_channel * $dbu)}]
set row_width [expr {4 * $port_width + $column_width + 6 * $channel}]
set bank_row_width [expr {8 * $bank_width + 4 * round($bank_channel * $dbu) + round($keepout_size * $dbu)}]
set total_area [expr {($own_area + $port_area) * $dbu * $dbu}]
set core_width [expr {max($row_width, $bank_row_width, sqrt($total_area * $die_aspect))}]
set core_width [snap $core_width $site_width]

# Height: the utilization target, the stack of strips, partitions, bus band
# and bank row, or the outline's aspect, whichever is tallest. Any height
# above the stack widens the bus band, which carries the four buses.
set stack_height [expr {round(($south_strip + $bus_band + $bank_route_gap + $north_strip) * $dbu) + $port_height + $bank_height}]
set core_height [expr {max($stack_height, $total_area / $core_width, $core_width / $die_aspect)}]
set core_height [snap $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Top rows: partitions %.1f um, banks %.1f um, stack %.1f um high" \
    [um $row_width] [um $bank_row_width] [um $stack_height]]
