# SRAM and partition clock pins and the register tree
#
# The tree builder puts SRAMs, partitions and clock gates on one macro tree
# and delays the registers behind them by the partitions' insertion delay,
# which took the top's registers to 850 ps. The SRAM and partition clock
# pins are therefore taken off the net before the tree is built. Once the
# registers' tree stands, each partition is fed from the root through a
# repeated stub, the earlier partitions' pins are delayed to the latest,
# and the registers and gates are delayed at the root by what the
# partition's port registers still lack. Each SRAM then joins the tree net
# whose arrival, through its own stub, comes nearest to the registers' mean
# less a lead that covers its input hold.

proc detach_clock_pins {masters pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set matched 0
        foreach pattern $masters {
            if {[string match $pattern $master]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set pin [$inst findITerm $pin_name]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend detached $pin $net
        $pin disconnect
    }
    puts "Macro clocks: [expr {[llength $detached] / 2}] $pin_name pins of $masters taken off the tree"
    return $detached
}

# Nets of the tree below a root net, through buffers and inverters, with
# the output pin that drives each
proc tree_nets {root_net} {
    set found {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc mean_register_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Arrival in ps at the output that drives a tree net, and its place in um
proc net_source {net} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} {
            return {}
        }
        set box [[lindex $bterms 0] getBBox]
        return [list 0.0 [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
    }
    set inst [$driver getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
    if {$pin eq ""} {
        return {}
    }
    lassign [$inst getLocation] x y
    return [list [get_property $pin arrival_max_rise] [expr {$x / $micron}] [expr {$y / $micron}]]
}

# Repeaters of a macro clock stub: one every 70 um, each about 45 ps late
# at the slow corner with its derate
proc stub_stages {distance} {
    return [expr {max(1, int(ceil($distance / 70.0)))}]
}

# The tree net whose arrival, through a repeated stub to the pin, comes
# nearest to a target
proc choose_tree_net {pin root_net target} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / $micron}]
    set pin_y [expr {$pin_y / $micron}]
    set best ""
    foreach net [tree_nets $root_net] {
        if {[regexp {(sram|port)_clock_} [$net getName]]} {
            continue
        }
        set source [net_source $net]
        if {$source eq ""} {
            continue
        }
        lassign $source arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set estimate [expr {$arrival + 45.0 * [stub_stages $distance]}]
        set miss [expr {abs($estimate - $target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $net
            set best_miss $miss
            set best_estimate $estimate
        }
    }
    return [list $best $best_estimate]
}

# A chain of repeaters from a net's driver to a pin, the first beside the
# pin. Returns the input of the last, which the net drives.
proc repeat_stub {pin net name} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / $micron}]
    set pin_y [expr {$pin_y / $micron}]
    lassign [net_source $net] arrival source_x source_y
    set stages [stub_stages [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]]
    set load $pin
    for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set x [expr {$pin_x + ($source_x - $pin_x) * $fraction}]
        set y [expr {$pin_y + ($source_y - $pin_y) * $fraction}]
        set sta_load [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        insert_buffer -buffer_cell $::macro_clock_buffer -load_pins $sta_load -location [list $x $y] \
            -buffer_name ${name}_$stage -net_name ${name}_net_$stage
        set buffer [[[$load getNet] getFirstOutput] getInst]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
    }
    return $load
}

# Macro clock pins join their chosen nets through repeated stubs
proc attach_clock_pins {joins} {
    foreach {pin net target estimate name} $joins {
        $pin connect $net
    }
    estimate_parasitics -placement
    foreach {pin net target estimate name} $joins {
        repeat_stub $pin $net $name
    }
    estimate_parasitics -placement
    foreach {pin net target estimate name} $joins {
        set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        puts [format "Macro clocks: %s on %s at %.1f ps, target %.1f ps" $pin_name [$net getName] \
                  [get_property [get_pins $pin_name] arrival_max_rise] $target]
    }
}

# Delay cells between the clock root and every load but the given pins, so
# that the registers and gates behind it come later: count more cells,
# numbered from first
proc delay_root {root_net keep_pins first count} {
    for {set index $first} {$index < $first + $count} {incr index} {
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $keep_pins $iterm] < 0} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        insert_buffer -buffer_cell $::macro_clock_buffer -load_pins $loads -buffer_name root_delay_$index \
            -net_name root_delay_net_$index
    }
}

# Hold repair at the top puts thousands of buffers on the mesh inputs next
# to the crowded pin strip, where legalization with a site of padding each
# side left 72 of them unplaced (DPL-0036). Legalization then runs again
# without padding.
if {[info commands ::legalize_padded] eq ""} {
    rename ::detailed_placement ::legalize_padded
    proc ::detailed_placement {args} {
        if {[catch {::legalize_padded {*}$args} message]} {
            puts "Macro clocks: legalization failed ($message), repeated without padding"
            set_placement_padding -global -left 0 -right 0
            ::legalize_padded {*}$args
        }
    }
}

# The partitions' core_clk pins, each at the end of its stub from the root,
# come at different times, the outer two later by their longer stubs. Delay
# cells between each earlier pin and its stub bring it to the latest, so
# that the four partitions' registers come together. Cells go in one at a
# time, then as many as the rest needs, until the pin is within half a
# cell of the latest.
proc balance_port_pins {port_clock_pins} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set arrivals {}
    foreach {pin net} $port_clock_pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        lappend arrivals [get_property [get_pins $name] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set index 0
    foreach {pin net} $port_clock_pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        lassign [$pin getAvgXY] found pin_x pin_y
        set location [list [expr {$pin_x / $micron}] [expr {$pin_y / $micron}]]
        set arrival [get_property [get_pins $name] arrival_max_rise]
        set cells 0
        set step 12.0
        while {$latest - $arrival > $step / 2 && $cells < 40} {
            set count [expr {$cells == 0 ? 1 : max(1, int(($latest - $arrival) / $step))}]
            for {set cell 0} {$cell < $count} {incr cell} {
                insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [get_pins $name] -location $location \
                    -buffer_name port_clock_pad_${index}_$cells -net_name port_clock_pad_net_${index}_$cells
                incr cells
            }
            estimate_parasitics -placement
            set before $arrival
            set arrival [get_property [get_pins $name] arrival_max_rise]
            set step [expr {max(4.0, ($arrival - $before) / $count)}]
        }
        puts [format "Macro clocks: %s at %.1f ps after %d delay cells, latest pin %.1f ps" $name $arrival $cells $latest]
        incr index
    }
}

# The partitions and SRAMs join the register tree once it is built: the
# partitions from the root, the registers delayed by what the partitions'
# port registers lack, the SRAMs on the tree nets nearest their target
proc join_macro_clocks {sram_clock_pins port_clock_pins} {
    global port_views sram_clock_lead
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    source $port_views/ccm_port_slow_latency.tcl
    set port_mean [dict get $port_latency core_clk]

    # Partitions straight from the root through repeated stubs. The
    # registers and clock gates then come later by what the partitions'
    # port registers still lack.
    set stub_ends {}
    set index 0
    foreach {pin net} $port_clock_pins {
        $pin connect $net
        incr index
    }
    estimate_parasitics -placement
    set index 0
    foreach {pin net} $port_clock_pins {
        lappend stub_ends [repeat_stub $pin $net port_clock_$index]
        incr index
    }
    estimate_parasitics -placement
    # One delay cell at the root first, so that the root net carries its
    # final load, the stubs and that cell, while the partitions' pins and the
    # registers are measured. With the cells counted at 12 ps each and put
    # in at once, the registers came out 30 ps later than aimed, since each
    # cell took about 20 ps and the lighter root then sped up the stubs.
    set root_net [lindex $port_clock_pins 1]
    set before [mean_register_latency core_clk]
    delay_root $root_net $stub_ends 0 1
    set delay_cells 1
    estimate_parasitics -placement
    set registers_mean [mean_register_latency core_clk]
    set step [expr {max(4.0, $registers_mean - $before)}]
    balance_port_pins $port_clock_pins
    set port_arrival 0.0
    foreach {pin net} $port_clock_pins {
        set port_arrival [expr {$port_arrival + [get_property [get_pins "[[$pin getInst] getName]/core_clk"] arrival_max_rise]}]
    }
    set port_arrival [expr {$port_arrival / ([llength $port_clock_pins] / 2)}]
    puts [format "Macro clocks: partition pins %.1f ps, port registers %.1f ps behind them, registers' mean %.1f ps" \
              $port_arrival $port_mean $registers_mean]
    # Then cells until the registers' mean is within half a cell of the
    # partitions' registers
    set target [expr {$port_arrival + $port_mean}]
    while {$target - $registers_mean > $step / 2 && $delay_cells < 60} {
        set count [expr {max(1, int(($target - $registers_mean) / $step))}]
        delay_root $root_net $stub_ends $delay_cells $count
        incr delay_cells $count
        estimate_parasitics -placement
        set before $registers_mean
        set registers_mean [mean_register_latency core_clk]
        set step [expr {max(4.0, ($registers_mean - $before) / $count)}]
    }
    puts [format "Macro clocks: %d delay cells at the root, registers' mean %.1f ps against %.1f ps" \
              $delay_cells $registers_mean $target]

    # SRAMs ahead of the registers by the lead
    set joins {}
    set index 0
    foreach {pin net} $sram_clock_pins {
        set target [expr {$registers_mean - $sram_clock_lead}]
        lassign [choose_tree_net $pin $net $target] chosen estimate
        lappend joins $pin $chosen $target $estimate sram_clock_$index
        incr index
    }
    attach_clock_pins $joins
}
