# Floorplan and scan targets of one level, on its placed database and settings
#
#   LEVEL=ccm_port BUILD_DIR=build/ccm_port openroad -no_init -exit scripts/check_floorplan.tcl
#
# CHECK_DB and CHECK_SETTINGS replace the database and the settings file.

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level/settings.tcl"}]

# Targets of the specification
set targets {
    ccm_port {utilization 56 top_layer M5}
    ccm_top {utilization 52 top_layer M7 keepout 25.0}
}
set target [dict get $targets $level]

set passed 0
set failed 0
proc expect {condition what} {
    global passed failed
    if {[uplevel 1 [list expr $condition]]} {
        incr passed
    } else {
        incr failed
        puts "FAIL: $what"
    }
}

source $settings
read_db $database
source flow/scripts/clock_source.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Settings
expect {$max_routing_layer eq [dict get $target top_layer]} \
    "routing ends on $max_routing_layer, the specification's top layer is [dict get $target top_layer]"
expect {$max_supply_layer eq [dict get $target top_layer]} \
    "supply pins on $max_supply_layer, the specification's top layer is [dict get $target top_layer]"
expect {abs(100 * $core_utilization - [dict get $target utilization]) < 0.5} \
    "floorplan utilization setting [expr {100 * $core_utilization}]%, target [dict get $target utilization]%"

# Utilization, of the top's own area at the top
set own_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "ccm_port"} {
        set block_area [expr {$block_area + $area}]
    } else {
        set own_area [expr {$own_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $own_area / ($core_area - $block_area)}]
puts [format "utilization %.1f%% (target %d%%)" $utilization [dict get $target utilization]]
expect {$utilization <= [dict get $target utilization] + 1} \
    [format "placed utilization %.1f%% is over the target %d%%" $utilization [dict get $target utilization]]

# Pins: the edge that each lies on, and its layer
proc pin_place {name} {
    global block die
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {none 0 none}
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge inside
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    }
    set along [expr {$edge in {south north} ? $x : $y}]
    return [list $edge $along [[$box getTechLayer] getName]]
}

proc expect_side {pattern edge layers} {
    global block
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        lassign [pin_place $name] side along layer
        expect {$side eq $edge && $layer in $layers} "$name is on $side $layer, expected $edge [join $layers /]"
    }
    expect {$count > 0} "no pin matches $pattern"
}

# Lane order of one PHY: lane spans increase from west to east and the
# clocks sit between lanes 7 and 8
proc expect_lanes {prefix} {
    set previous -1
    set spans {}
    for {set lane 0} {$lane < 16} {incr lane} {
        set low Inf
        set high -Inf
        foreach bus {rx_data tx_data} {
            for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
                set along [lindex [pin_place "$prefix$bus\[$bit\]"] 1]
                set low [expr {min($low, $along)}]
                set high [expr {max($high, $along)}]
            }
        }
        expect {$low > $previous} "${prefix} lane $lane overlaps or precedes lane [expr {$lane - 1}]"
        set previous $high
        lappend spans $low $high
    }
    foreach clock {rx_fclk tx_clk tx_fclk} {
        set along [lindex [pin_place $prefix$clock] 1]
        expect {$along > [lindex $spans 15] && $along < [lindex $spans 16]} \
            "${prefix}$clock is not between lanes 7 and 8"
    }
    return [list [lindex $spans 0] [lindex $spans end]]
}

if {$level eq "ccm_port"} {
    foreach pattern {rx_* tx_*} {
        expect_side $pattern south M5
    }
    foreach pattern {up_* down_* core_*} {
        expect_side $pattern north {M5 M3}
    }
    foreach pattern {ring_in_* ring_clk ring_rst_n node_id* scan_* test_mode} {
        expect_side $pattern west M4
    }
    expect_side ring_out_* east M4
    expect_lanes ""
} else {
    foreach pattern {p*_rx_* p*_tx_*} {
        expect_side $pattern south M5
    }
    foreach pattern {mesh_* core_*} {
        expect_side $pattern north {M5 M7}
    }
    foreach pattern {ring_in_* ring_clk ring_rst_n scan_* test_mode} {
        expect_side $pattern west {M4 M6}
    }
    expect_side ring_out_* east {M4 M6}
}

# Macros of the top
proc box_of {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    expect {[llength $found] == 1} "expected one instance for $pattern, found [llength $found]"
    set inst [lindex $found 0]
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getPlacementStatus]]
}

if {$level eq "ccm_top"} {
    set keepout [expr {round([dict get $target keepout] * $dbu)}]
    set keepout_x [expr {[$die xMax] - $keepout}]
    set keepout_y [expr {[$die yMax] - $keepout}]

    # Partitions in a row along the south edge, west to east, with plain
    # channels no wider than 12 um and the strip of top rows south of them
    set previous_east -1
    set partitions {}
    foreach port {0 1 2 3} {
        lassign [box_of u_port$port] x0 y0 x1 y1 orient status
        dict set partitions $port [list $x0 $x1 $y1]
        expect {$orient eq "R0" && $status in {FIRM LOCKED PLACED}} "u_port$port is $orient $status"
        expect {$x0 > $previous_east} "u_port$port is not east of u_port[expr {$port - 1}]"
        expect {abs([um $y0] - [um [$core yMin]] - $south_strip) < 0.3} \
            "u_port$port sits [um [expr {$y0 - [$core yMin]}]] um above the core edge, not $south_strip"
        if {$port != 2 && $previous_east > 0} {
            expect {[um [expr {$x0 - $previous_east}]] <= 12.0} "channel west of u_port$port is over 12 um"
        }
        set previous_east $x1
        lassign [expect_lanes p${port}_] lane_low lane_high
        expect {$lane_low >= $x0 && $lane_high <= $x1} "p${port}_ PHY pins leave the span of u_port$port"
    }

    # Tracker SRAMs at the north end of the column between u_port1 and
    # u_port2, facing each other
    lassign [dict get $partitions 1] - column_west port_north
    lassign [dict get $partitions 2] column_east
    lassign [box_of *u_tracker*u_sram_even*] ex0 ey0 ex1 ey1 eorient
    lassign [box_of *u_tracker*u_sram_odd*] ox0 oy0 ox1 oy1 oorient
    expect {$ex0 >= $column_west && $ox1 <= $column_east} "tracker SRAMs leave the column"
    expect {$eorient eq "MY" && $oorient eq "R0" && $ex1 < $ox0} "tracker SRAMs do not face each other"
    set row [expr {0.27 * $dbu}]
    expect {abs($ey1 - $port_north) <= $row && abs($oy1 - $port_north) <= $row} \
        "tracker SRAMs are not at the column's north end"

    # Bank row on the north edge: mirrored pairs facing a shared channel,
    # the row ending at the keep-out
    set previous_east -1
    foreach bank {0 1 2 3} {
        lassign [box_of *u_data_buffer*u_bank${bank}_lo*] lx0 ly0 lx1 ly1 lorient
        lassign [box_of *u_data_buffer*u_bank${bank}_hi*] hx0 hy0 hx1 hy1 horient
        expect {$lorient eq "MY" && $horient eq "R0"} "bank $bank is $lorient $horient, not a mirrored pair"
        expect {abs([um [expr {$hx0 - $lx1}]] - $bank_channel) < 0.3} \
            "bank $bank channel is [um [expr {$hx0 - $lx1}]] um, not $bank_channel"
        set strip [expr {round(($north_strip + $bank_route_gap) * $dbu) + $row}]
        expect {[$core yMax] - $ly1 <= $strip && [$core yMax] - $hy1 <= $strip} "bank $bank is not on the north edge"
        expect {$lx0 >= $previous_east} "bank $bank is not east of bank [expr {$bank - 1}]"
        set previous_east $hx1
    }
    expect {$previous_east <= $keepout_x} "the bank row runs into the keep-out"

    # Keep-out: no cell, a placement blockage and obstructions up to M7
    set inside 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
            incr inside
        }
    }
    expect {$inside == 0} "$inside instances lie in the keep-out"
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y} {
            incr blocked
        }
    }
    expect {$blocked > 0} "no placement blockage covers the keep-out"
    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y} {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        expect {$layer in $layers} "no $layer obstruction over the keep-out"
    }
    foreach pattern {ring_out_* mesh_*} {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lassign [pin_place [$bterm getName]] side along
                expect {!($side eq "east" && $along > $keepout_y) && !($side eq "north" && $along > $keepout_x)} \
                    "[$bterm getName] is at the keep-out"
            }
        }
    }
}

# Scan chains: each one listed runs from its scan_in to its scan_out through
# scan flops of its own domain, none of them a synchronizer's first stage
# The next scan input or scan output on a link, through the buffers and
# inverters that repair may have put on it (up to 24 of them on the long
# wires to the scan pins), and the top's output gates
proc next_on_link {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
                return end
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match scan_out_gate_* [$inst getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

set chained 0
set chain_domains {}
set instance_count [llength [$block getInsts]]
foreach {chain domain} $scan_chains {
    dict lappend chain_domains $domain $chain
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    expect {$scan_in ne "NULL" && $scan_out ne "NULL"} "chain $chain has no scan ports"
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set foreign 0
    set synchronizers 0
    set ends 0
    while {$length <= $instance_count} {
        set next [next_on_link $net "scan_out\[$chain\]"]
        if {$next eq "end"} {
            set ends 1
            break
        } elseif {$next eq ""} {
            break
        }
        incr length
        if {[clock_source [$next findITerm CLK]] ne $domain} {
            incr foreign
        }
        if {[regexp {(^|[./])meta(\\?\[\d+\\?\])?(\$\S*)?$} [$next getName]]} {
            incr synchronizers
        }
        set net [[$next findITerm QN] getNet]
    }
    puts "chain $chain: $length flops on $domain"
    expect {$length > 0 && $ends} "chain $chain does not run from scan_in to scan_out"
    expect {$foreign == 0} "chain $chain has $foreign flops outside $domain"
    expect {$synchronizers == 0} "chain $chain passes through $synchronizers synchronizer first stages"
    incr chained $length
}

# Every scan flop is on a chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
expect {$scan_flops > 0 && $chained == $scan_flops} "$chained of $scan_flops scan flops are on chains"

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
