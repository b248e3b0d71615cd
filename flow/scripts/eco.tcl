# Timing repair on the routed database: new and resized cells legalized
# around a locked layout, their nets rerouted. Extraction drops the router's
# patches from the database in memory, so it runs in a session of its own
# (ECO_STEP=extract) and the repair session reads its SPEF.
source flow/scripts/setup.tcl
source flow/$level/settings.tcl
# The level's settings of this stage and the stages before it, where a
# level keeps them apart from settings.tcl
foreach settings_stage {cts grt route eco} {
    if {[file exists flow/$level/settings_$settings_stage.tcl]} {
        source flow/$level/settings_$settings_stage.tcl
    }
}
source flow/scripts/report_timing.tcl
read_db $build/5_route.odb
load_rc
file mkdir $build/reports

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_route.spef
    exit
}

# The routed database goes on as a copy of its file, with its parasitics,
# which the ECO Vt stage reads; both are dated now so that make sees the
# stage done
proc keep_routed {} {
    if {![file exists $::build/5_route.spef]} {
        error "ECO: $::build/5_route.spef missing, the extraction session has not run"
    }
    file copy -force $::build/5_route.spef $::build/5_3_eco.spef
    file copy -force $::build/5_route.odb $::build/5_3_eco.odb
    file mtime $::build/5_3_eco.spef [clock seconds]
    file mtime $::build/5_3_eco.odb [clock seconds]
}

# A level whose route is not clean yet goes on to the ECO Vt stage as routed
if {[info exists eco_repair] && !$eco_repair} {
    keep_routed
    stage_done eco
    exit
}

set_dont_use $dont_use
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : "M4-$max_routing_layer"}]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
if {$level eq "ccm_top"} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
# With both corners loaded the forwarded clock's latency mixes them, so the
# transmit window looks missed here. Repair keeps off the transmit data,
# whose window is judged a corner at a time after the final stage.
if {$level eq "ccm_top"} {
    set_false_path -to [get_ports {p*_tx_data[*]}]
} else {
    set_false_path -to [get_ports {tx_data[*]}]
}
foreach scene [dict keys $corners] {
    read_spef -corner $scene $build/5_route.spef
}
report_stage_timing eco_in

# Worst slack over the clocks that this session times alone. The forwarded
# clock's latency mixes the corners here and is judged a corner at a time
# after the final stage.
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

# Clock pins slower than this at the slow corner get a stronger driver.
# Sign-off's clock slew limit is 60 ps at the typical corner.
set eco_clock_slew 60

# Slew misses on clock and data pins, read at the slow corner
proc slew_misses {} {
    set clock_pins 0
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max_rise] > $::eco_clock_slew} {
            incr clock_pins
        }
    }
    return [list $clock_pins [sta::max_slew_violation_count]]
}

# Nothing to mend: the routed database goes on as it is
set worst_setup [worst_slack_of max]
set worst_hold [worst_slack_of min]
lassign [slew_misses] clock_slew_pins data_slew_pins
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d clock pins over %.0f ps, %d slew violations" \
          $worst_setup $worst_hold $clock_slew_pins $eco_clock_slew $data_slew_pins]
if {$worst_setup >= 0 && $worst_hold >= 0 && $clock_slew_pins == 0 && $data_slew_pins == 0} {
    keep_routed
    stage_done eco
    exit
}

# Each cell's master and place before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The routed wires stay. Repair reads the extracted parasitics, and only
# the nets of new, resized or moved cells are routed again.
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Clock leaves whose sinks see too slow an edge are split: a copy of the
# leaf driver, on the same input net, takes the half of the sinks on the
# far side of the median, so the latency keeps its depth. Routing took some
# DAT header queue row clocks round the queue, which the tree builder could
# not foresee.
set leaf_nets [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $eco_clock_slew} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set leaf_nets [$net getName] $net
    }
}
set split 0
set split_nets {}
dict for {name net} $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        puts "ECO: clock net $name has no buffer driver, left as it is"
        continue
    }
    set driver_inst [$driver getInst]
    set input_net NULL
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $sinks] < 4 || $input_net eq "NULL"} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $sinks]
    set far [lrange $ordered [expr {[llength $ordered] / 2}] end]
    set copy [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_split_$split]
    set copy_net [odb::dbNet_create $block eco_clock_split_net_$split]
    $copy_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach sink $far {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $x
        incr sum_y $y
    }
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $copy_net
        }
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend split_nets $net
    incr split
    puts "ECO: clock net $name split, [llength $far] of [llength $sinks] sinks to [$copy getName]"
}
puts "ECO: $split clock leaves split"
connect_supplies

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose

# Only new and resized cells move while they are legalized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO: [llength $changed] new or resized cells"
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets of every new, resized or moved cell lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $split_nets {
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
check_placement -verbose

# A new neighbour can take the only access point of a pin on a net that
# the router was not asked to route, and it then stops (DRT-1231, on the
# partition a scan enable pin beside a hold buffer). Every signal wire then
# goes and the router starts again from the guides.
if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1} message]} {
    puts "ECO: detailed route stopped ($message), routing every net again from its guides"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $build/reports/antennas_eco.txt

# The repaired block is kept only if extraction finds it no worse on
# setup and hold and with fewer slew misses
connect_supplies
write_db $build/5_3_eco_repaired.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_repaired.spef
foreach scene [dict keys $corners] {
    read_spef -corner $scene $build/5_3_eco_repaired.spef
}
report_stage_timing eco_out
set repaired_setup [worst_slack_of max]
set repaired_hold [worst_slack_of min]
lassign [slew_misses] repaired_clock_slew repaired_data_slew
puts [format "ECO: repaired worst setup %.1f ps, worst hold %.1f ps, %d clock pins over %.0f ps, %d slew violations" \
          $repaired_setup $repaired_hold $repaired_clock_slew $eco_clock_slew $repaired_data_slew]
if {$repaired_setup >= $worst_setup && $repaired_hold >= $worst_hold
    && $repaired_clock_slew + $repaired_data_slew <= $clock_slew_pins + $data_slew_pins} {
    file copy -force $build/5_3_eco_repaired.spef $build/5_3_eco.spef
    file copy -force $build/5_3_eco_repaired.odb $build/5_3_eco.odb
    file mtime $build/5_3_eco.spef [clock seconds]
    file mtime $build/5_3_eco.odb [clock seconds]
    puts "ECO: repaired block kept"
} else {
    keep_routed
    puts "ECO: repaired block worse, routed block kept"
}
stage_done eco
