# Macro placement of the top

set core [$block getCoreArea]
set die [$block getDieArea]

# Lower-left corners go down to the site and row grid, so that a macro
# placed against the north or east edge stays inside the core
proc place_at {name x y orientation} {
    global site_width row_height
    set x [expr {int(floor(double($x) / $site_width)) * $site_width}]
    set y [expr {int(floor(double($y) / $row_height)) * $row_height}]
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation
}

proc instance_of {pattern} {
    set found [get_cells -hierarchical $pattern]
    if {[llength $found] != 1} {
        error "expected one instance for $pattern, found [llength $found]"
    }
    return [get_full_name $found]
}

# Partitions west to east with the tracker column between u_port1 and
# u_port2
set y [expr {[$core yMin] + round($south_strip * $dbu)}]
set x [expr {[$core xMin] + $channel}]
foreach port {0 1} {
    place_at u_port$port $x $y R0
    set x [expr {$x + $port_width + $channel}]
}
set column_x $x
set x [expr {$x + $column_width + $channel}]
foreach port {2 3} {
    place_at u_port$port $x $y R0
    set x [expr {$x + $port_width + $channel}]
}

# Tracker SRAMs at the column's north end, pins facing across the pin
# channel. The kit's SRAMs have every pin on the west edge, so the western
# one is mirrored.
set tracker_y [expr {[[[$block findInst u_port1] getBBox] yMax] - $tracker_height}]
place_at [instance_of *u_tracker*u_sram_even*] $column_x $tracker_y MY
place_at [instance_of *u_tracker*u_sram_odd*] [expr {$column_x + $column_width - $tracker_width}] $tracker_y R0

# Bank row along the north edge below the strip of port buffers, ending at
# the keep-out. Each bank is a mirrored
# pair, low half west and high half east, whose pins face the shared channel.
set keepout [expr {round($keepout_size * $dbu)}]
set bank_pair_width [expr {2 * $bank_width + round($bank_channel * $dbu)}]
set bank_y [expr {[$core yMax] - round(($north_strip + $bank_route_gap) * $dbu) - $bank_height}]
# Each macro starts on the next site east of the one before, so the row
# keeps one site per macro in hand for rounding.
proc next_site {x} {
    global site_width
    return [expr {int(ceil(double($x) / $site_width)) * $site_width}]
}
set x [expr {[$die xMax] - $keepout - 4 * $bank_pair_width - 8 * $site_width}]
foreach bank {0 1 2 3} {
    set low [instance_of *u_data_buffer*u_bank${bank}_lo*]
    set high [instance_of *u_data_buffer*u_bank${bank}_hi*]
    place_at $low [next_site $x] $bank_y MY
    set x [expr {[[[$block findInst $low] getBBox] xMax] + round($bank_channel * $dbu)}]
    place_at $high [next_site $x] $bank_y R0
    set x [[[$block findInst $high] getBBox] xMax]
}

# Routing strip over the bank row: no rows between the SRAMs' north edge and
# the north strip, so that every layer there carries the row's east-west
# buses, which only M6 can take across an SRAM
set gap_bottom [expr {$bank_y + $bank_height}]
set gap_top [expr {$gap_bottom + round($bank_route_gap * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $gap_bottom && [$box yMax] <= $gap_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts [format "Routing strip over the bank row: %.2f to %.2f um, %d rows removed" \
    [expr {double($gap_bottom) / $dbu}] [expr {double($gap_top) / $dbu}] $removed]

# Keep-out at the north-east corner, empty of cells and wires
set keepout_box [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
        odb::dbObstruction_create $block $layer {*}$keepout_box
    }
}

# Rows stop at the keep-out, so that no rail is left there without a strap
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set sites [expr {([lindex $keepout_box 0] - $row_x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
}
