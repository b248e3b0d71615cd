# Scan chains in clock-leaf order
#
# Chains are first stitched by location, before any tree exists, so a chain
# hops between gated and free branches whose arrivals differ by over 100 ps,
# and hold repair then buffers every such hop. Once the tree is built, each
# chain keeps its flops but takes them leaf by leaf: leaves in a serpentine of
# their flops' centre, flops within a leaf in a serpentine too.

# The flop whose SI a chain net reaches, through buffers
proc chain_next {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return NULL
}

# Serpentine of items {x y payload} in bands of band_um
proc serpentine_items {items band_um} {
    set band [expr {round($band_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach item $items {
        lassign $item x y payload
        set row [expr {int($y) / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $payload]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Buffers left with nothing to drive on a chain's old links. They go
# through the resizer, since a plain odb delete leaves the timing network
# stale once the clock trees are in. remove_buffers without a name would
# strip every buffer.
proc remove_dead_buffers {nets} {
    set dead {}
    foreach net $nets {
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads == 0 && $driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            lappend dead [$driver getName]
        }
    }
    if {[llength $dead] > 0} {
        remove_buffers {*}$dead
    }
    return [llength $dead]
}

proc restitch_by_leaf {chains} {
    set block [ord::get_db_block]
    set hops_before 0
    set hops_after 0
    set removed 0
    foreach chain $chains {
        # Members in their present order
        set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        set flop [chain_next $head_net]
        while {$flop ne "NULL"} {
            lappend members $flop
            set flop [chain_next [[$flop findITerm QN] getNet]]
        }
        if {[llength $members] < 2} {
            continue
        }

        # The last flop stays last, since its output may share repair
        # buffers with the path to scan_out
        set first_net [[[lindex $members 0] findITerm SI] getNet]
        set last [lindex $members end]
        set members [lrange $members 0 end-1]

        # Leaves and their flops
        set leaves [dict create]
        set previous ""
        foreach inst $members {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$previous ne "" && $leaf ne $previous} {
                incr hops_before
            }
            set previous $leaf
            dict lappend leaves $leaf $inst
        }
        set leaf_items {}
        dict for {leaf flops} $leaves {
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $flops {
                lassign [$inst getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $flops]
            lappend leaf_items [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
        }
        set ordered {}
        foreach leaf [serpentine_items $leaf_items 10] {
            set items [lmap inst [dict get $leaves $leaf] {concat [$inst getLocation] [list $inst]}]
            lappend ordered {*}[serpentine_items $items 5]
        }
        lappend ordered $last
        set hops_after [expr {$hops_after + [dict size $leaves]}]

        # Old links off, new links on
        set old_nets {}
        foreach inst [concat $members [list $last]] {
            set si [$inst findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
        }
        set net $first_net
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $net
            }
        }
        incr removed [remove_dead_buffers $old_nets]
    }
    puts "Scan restitch: leaf changes along the chains $hops_before before, $hops_after after, $removed buffers removed"
}
