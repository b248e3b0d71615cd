# Partition outline: the synthesized cells with their scan flops, grown for
# the tree and repair, at the utilization target, in the planned proportions
set core_area [expr {($cell_area + $scan_area) * $area_growth / $core_utilization}]
set core_width [expr {sqrt($core_area / $core_aspect) * $dbu}]
set core_height [expr {$core_area * $dbu * $dbu / $core_width}]
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core area target %.1f um2 ((%.1f + %.1f) um2 x %.2f / %.2f)" $core_area $cell_area $scan_area \
    $area_growth $core_utilization]
