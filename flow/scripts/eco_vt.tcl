# Setup misses left after the ECO's reroute, mended by threshold-voltage
# swaps alone. The L, R and SL flavours of a cell share its footprint and
# pins, so no wire changes and the routed database needs no new route.
source flow/scripts/setup.tcl
source flow/$level/settings.tcl
foreach settings_stage {cts grt route eco} {
    if {[file exists flow/$level/settings_$settings_stage.tcl]} {
        source flow/$level/settings_$settings_stage.tcl
    }
}
source flow/scripts/report_timing.tcl
read_db $build/5_3_eco.odb
load_rc
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
foreach scene [dict keys $corners] {
    read_spef -corner $scene $build/5_3_eco.spef
}
set block [ord::get_db_block]

# The transmit window's clock is the data at the partition, so it is
# judged after the final stage
proc worst_slack_of {kind} {
    set worst 1e9
    foreach clock [get_clocks *] {
        if {[get_name $clock] eq "tx_fclk" || [string match *_tx_fclk [get_name $clock]]} {
            continue
        }
        foreach path_end [find_timing_paths -path_group [get_name $clock] -path_delay $kind -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}

# A path's pins include its launching clock's tree, whose cells stay as
# the tree stage left them, so that skew and the transmit window hold
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc barred {master} {
    foreach pattern $::dont_use {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc layout_of {block} {
    set layout [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set layout [$inst getName] [list [$inst getLocation] [$inst getOrient] \
            [$master getWidth] [$master getHeight] [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] ""]]
    }
    return $layout
}

# Paths from input ports aim higher. The SDC counts their budgets from the
# register nearest the clock's mean arrival; with both corners in this
# session at_mean_arrival names one register for both, while sign-off,
# a corner at a time, names the nearest at each. On the partition of run
# rtl-mends the flow read +10.7 ps on down_dat_half into u_tx_link where
# sign-off read -0.14 ps at SS.
set input_allowance 15
proc judged {path_end} {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return 1
    }
    set name [get_name $clock]
    expr {$name ne "tx_fclk" && ![string match *_tx_fclk $name]}
}
# The instances on the short paths. A search frees the paths of the one
# before it, so each search's pins are read before the next one.
proc path_instances {path_ends} {
    set names {}
    foreach path_end $path_ends {
        if {[judged $path_end]} {
            foreach pin [[$path_end path] pins] {
                lappend names [get_full_name [$pin instance]]
            }
        }
    }
    return $names
}
proc short_path_instances {} {
    set names [path_instances [find_timing_paths -path_delay max -slack_max $::setup_margin \
                                   -group_path_count 100 -endpoint_path_count 1]]
    lappend names {*}[path_instances [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                                          -slack_max [expr {$::setup_margin + $::input_allowance}] \
                                          -group_path_count 100 -endpoint_path_count 1]]
    return [lsort -unique $names]
}
proc worst_input_slack {} {
    set worst 1e9
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10 -endpoint_path_count 1] {
        if {[judged $path_end]} {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}
proc needs_swaps {} {
    expr {[worst_slack_of max] < $::setup_margin || [worst_input_slack] < $::setup_margin + $::input_allowance}
}

set worst_setup [worst_slack_of max]
set worst_hold [worst_slack_of min]
puts [format "ECO Vt: worst setup %.1f ps, from inputs %.1f ps, worst hold %.1f ps" \
    $worst_setup [worst_input_slack] $worst_hold]

if {[needs_swaps]} {
    set before [layout_of $block]
    set before_masters [dict create]
    foreach inst [$block getInsts] {
        dict set before_masters [$inst getName] [[$inst getMaster] getName]
    }
    # repair_timing with its Vt-swap move alone crashes here, so cells on
    # the failing paths go to the fastest flavour that the level allows,
    # a round at a time, until setup meets the margin
    set database [ord::get_db]
    # Each swapped cell's master before its swap
    set swapped [dict create]
    for {set round 0} {$round < 20 && [needs_swaps]} {incr round} {
        set swaps 0
        foreach name [short_path_instances] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [drives_clock $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
                continue
            }
            set faster [$database findMaster ${base}_ASAP7_75t_SL]
            if {$faster ne "NULL" && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]
                && ![barred ${base}_ASAP7_75t_SL]} {
                if {![dict exists $swapped $name]} {
                    dict set swapped $name $master
                }
                $inst swapMaster $faster
                incr swaps
            }
        }
        puts [format "ECO Vt: round %d, %d cells to SL, worst setup %.1f ps, from inputs %.1f ps" \
            $round $swaps [worst_slack_of max] [worst_input_slack]]
        if {$swaps == 0} {
            break
        }
    }

    # Swaps that leave setup or hold worse than before are all undone, and
    # the block goes on as the ECO stage left it
    set swapped_setup [worst_slack_of max]
    set swapped_hold [worst_slack_of min]
    puts [format "ECO Vt: after the swaps worst setup %.1f ps, worst hold %.1f ps" $swapped_setup $swapped_hold]
    if {$swapped_setup < $worst_setup || $swapped_hold < min($worst_hold, 0.0)} {
        dict for {name master} $swapped {
            [$block findInst $name] swapMaster [$database findMaster $master]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne [dict get $before_masters [$inst getName]]} {
                error "ECO Vt: [$inst getName] is [[$inst getMaster] getName] after the undo, [dict get $before_masters [$inst getName]] before the swaps"
            }
        }
        set undone_setup [worst_slack_of max]
        set undone_hold [worst_slack_of min]
        puts [format "ECO Vt: swaps made timing worse, %d swaps undone: worst setup %.1f ps, worst hold %.1f ps" \
            [dict size $swapped] $undone_setup $undone_hold]
        if {abs($undone_setup - $worst_setup) > 0.05 || abs($undone_hold - $worst_hold) > 0.05} {
            error "ECO Vt: undoing the swaps did not give back the timing before them"
        }
    }

    # Every cell keeps its place, orientation, footprint and function
    set after [layout_of $block]
    if {[dict size $after] != [dict size $before]} {
        error "ECO Vt: cell count changed from [dict size $before] to [dict size $after]"
    }
    dict for {name shape} $before {
        if {![dict exists $after $name]} {
            error "ECO Vt: $name removed"
        }
        if {[dict get $after $name] ne $shape} {
            error "ECO Vt: $name changed beyond its flavour: $shape against [dict get $after $name]"
        }
    }
}

report_stage_timing eco_vt
write_db $build/5_4_eco_vt.odb
stage_done eco_vt
