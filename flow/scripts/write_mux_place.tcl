# Write multiplexers of the data buffer, placed in the band under each bank
# channel ahead of global placement.
#
# Each data SRAM takes its write data from a 4:1 AND-OR multiplexer of the
# four ports' staged halves. Placed by wirelength alone, the multiplexers sit
# in the bank channels next to the SRAM pins, so each port's staged half (one
# net a bit with a sink in every channel) is routed along the bank row across
# the back-to-back SRAM pairs, where only M6 runs east-west. Placed in the
# band, a bank's multiplexers take the ports' halves from the band and send
# only their own 512 bits up the channel. The global placer's fences did not
# converge here, so the cells are set in rows by this script and held FIRM
# until detailed placement.

# Combinational cells behind one SRAM data pin, up to depth levels, through
# nets with one sink, so that the ports' staged halves and the grants stay out
proc write_mux_cone {iterm depth} {
    set cells {}
    set frontier [list [$iterm getNet]]
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} {
                continue
            }
            set driver "NULL"
            set sinks 0
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver $pin
                } else {
                    incr sinks
                }
            }
            if {$driver eq "NULL" || $sinks != 1} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} {
                continue
            }
            lappend cells $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet]
                }
            }
        }
        set frontier $next
    }
    return $cells
}

# Free site intervals of one row, between x0 and x1, outside fixed cells
proc row_free_intervals {row x0 x1 fixed} {
    set box [$row getBBox]
    set free [list [list $x0 $x1]]
    foreach cell $fixed {
        lassign $cell fx0 fy0 fx1 fy1
        if {$fy1 <= [$box yMin] || $fy0 >= [$box yMax]} {
            continue
        }
        set cut {}
        foreach interval $free {
            lassign $interval a b
            if {$fx1 <= $a || $fx0 >= $b} {
                lappend cut $interval
                continue
            }
            if {$fx0 > $a} {
                lappend cut [list $a $fx0]
            }
            if {$fx1 < $b} {
                lappend cut [list $fx1 $b]
            }
        }
        set free $cut
    }
    return $free
}

# Cones of one SRAM into the rows from top down, between x0 and x1, with
# bits_per_row bits spread evenly over each row
proc place_cones {block cones rows x0 x1 bits_per_row fixed} {
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set pad [expr {2 * $site_width}]
    set bit 0
    foreach row $rows {
        if {$bit >= [llength $cones]} {
            break
        }
        set origin [lindex [$row getOrigin] 0]
        set y [lindex [$row getOrigin] 1]
        set orient [$row getOrient]
        set step [expr {($x1 - $x0) / $bits_per_row}]
        set free [row_free_intervals $row $x0 $x1 $fixed]
        for {set slot 0} {$slot < $bits_per_row && $bit < [llength $cones]} {incr slot} {
            set x [expr {$x0 + $slot * $step + $pad}]
            set width 0
            foreach inst [lindex $cones $bit] {
                incr width [expr {[[$inst getMaster] getWidth] + $pad}]
            }
            # First free stretch at or after the slot that takes the cone
            set placed 0
            foreach interval $free {
                lassign $interval a b
                set start [expr {max($x, $a + $pad)}]
                set start [expr {$origin + int(ceil(double($start - $origin) / $site_width)) * $site_width}]
                if {$start + $width <= $b} {
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                continue
            }
            foreach inst [lindex $cones $bit] {
                $inst setOrient $orient
                $inst setLocation $start $y
                $inst setPlacementStatus FIRM
                set start [expr {$start + [[$inst getMaster] getWidth] + $pad}]
            }
            # The stretch is used up to the cone's end
            set used [expr {$start - $pad}]
            set kept {}
            foreach interval $free {
                lassign $interval a b
                if {$b <= $used} {
                    continue
                }
                lappend kept [list [expr {max($a, $used)}] $b]
            }
            set free $kept
            incr bit
        }
    }
    return $bit
}

proc place_write_muxes {} {
    global write_mux_depth write_mux_rows write_mux_gap
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set placed_cells {}
    foreach bank {0 1 2 3} {
        set low [$block findInst u_data_buffer/u_bank${bank}_lo/u_ram]
        set high [$block findInst u_data_buffer/u_bank${bank}_hi/u_ram]
        if {$low eq "NULL" || $high eq "NULL"} {
            error "place_write_muxes: no SRAM pair for bank $bank"
        }
        # Rows of the band from just under the SRAMs down
        set top [expr {[[$low getBBox] yMin] - round($write_mux_gap * $dbu)}]
        set x0 [[$low getBBox] xMax]
        set x1 [[$high getBBox] xMin]
        set middle [expr {($x0 + $x1) / 2}]
        set rows {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= $top && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
                lappend rows [list [$box yMin] $row]
            }
        }
        # Two spare rows take the cones that tap cells push out of their slots
        set rows [lmap entry [lrange [lsort -integer -decreasing -index 0 $rows] 0 [expr {$write_mux_rows + 1}]] {lindex $entry 1}]
        if {[llength $rows] < $write_mux_rows + 2} {
            error "place_write_muxes: bank $bank has [llength $rows] rows under its channel"
        }
        foreach {sram west east} [list $low $x0 $middle $high $middle $x1] {
            set cones {}
            foreach iterm [$sram getITerms] {
                if {[string match "wd_in*" [[$iterm getMTerm] getName]]} {
                    set cone [write_mux_cone $iterm $write_mux_depth]
                    if {[llength $cone] > 0} {
                        lappend cones $cone
                    }
                }
            }
            if {[llength $cones] != 256} {
                error "place_write_muxes: [$sram getName] has [llength $cones] multiplexer cones, not 256"
            }
            set bits_per_row [expr {int(ceil(256.0 / $write_mux_rows))}]
            set count [place_cones $block $cones $rows $west $east $bits_per_row $fixed]
            if {$count != 256} {
                error "place_write_muxes: [$sram getName] placed $count of 256 cones"
            }
            foreach cone $cones {
                lappend placed_cells {*}$cone
            }
        }
        set bottom [expr {$top}]
        foreach inst $placed_cells {
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
        puts [format "Write multiplexers of bank %d: %.1f to %.1f by %.1f to %.1f um" $bank \
            [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
            [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
    }
    return $placed_cells
}
