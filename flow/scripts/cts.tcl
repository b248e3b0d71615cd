# Clock trees, forwarded clock and timing repair after the tree
source flow/scripts/setup.tcl
source flow/$level/settings.tcl
# The level's settings of this stage and the stages before it, where a
# level keeps them apart from settings.tcl
foreach settings_stage {cts} {
    if {[file exists flow/$level/settings_$settings_stage.tcl]} {
        source flow/$level/settings_$settings_stage.tcl
    }
}
source flow/scripts/report_timing.tcl
read_db $build/3_place.odb
load_rc
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# With scan_en free the top's scan outputs look functional, but sign-off's
# functional mode holds them low through their gates, so repair leaves
# their setup alone
if {$level eq "ccm_top"} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
set_dont_use $dont_use

set block [ord::get_db_block]

# Trees
# At the top the SRAMs and partitions leave the tree builder's macro tree
# and join the register tree once it is built
if {$level eq "ccm_top"} {
    source flow/scripts/macro_clocks.tcl
    set sram_clock_pins [detach_clock_pins {fakeram*} clk]
    set port_clock_pins [detach_clock_pins {ccm_port} core_clk]
}
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
    -apply_ndr $cts_ndr
# Scan chains leaf by leaf, ahead of hold repair
source flow/scripts/scan_restitch.tcl
restitch_by_leaf [dict keys $scan_chains]

if {$level eq "ccm_top"} {
    write_db $build/4_cts_tree.odb
    join_macro_clocks $sram_clock_pins $port_clock_pins
}

# Forwarded clock
# The tree builder hangs the tx_fclk inverter on a tx_clk leaf like a
# register. Delay cells go between it and the port buffer, placed beside
# the buffer.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Cells from an output port back to its register, or to the clock leaf
# that drives it
proc driver_chain {port} {
    set chain {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {[$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        lappend chain $inst
        set net [input_net $inst]
        if {[[$inst getMaster] isSequential] || $net eq "NULL" || [llength [$net getITerms]] > 2} {
            break
        }
    }
    return $chain
}

if {[info exists forwarded_clock_delay]} {
    set port_buffer [lindex [driver_chain tx_fclk] 0]
    set inverter [[[input_net $port_buffer] getFirstOutput] getInst]
    set leaf_net [input_net $inverter]
    puts "Forwarded clock: [$inverter getName] on [$leaf_net getName] with [llength [$leaf_net getITerms]] pins"

    set location [lmap value [$port_buffer getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    set load_inst $port_buffer
    set index 0
    foreach cell $forwarded_clock_delay {
        set load_pin [get_pins -of_objects [get_cells [$load_inst getName]] -filter "direction==input"]
        insert_buffer -buffer_cell $cell -load_pins $load_pin -location $location \
            -buffer_name fclk_delay_$index -net_name fclk_delay_net_$index
        set load_inst [[[input_net $load_inst] getFirstOutput] getInst]
        puts "Forwarded clock: [$load_inst getName] ($cell) ahead of the port buffer"
        incr index
    }

    # Two corners in one session mix the generated clock's latency, so repair
    # keeps off the transmit data and the forwarded clock. The window is
    # judged one corner at a time after this stage.
    foreach port [concat tx_fclk [lmap port [get_ports {tx_data[*]}] {get_name $port}]] {
        foreach inst [driver_chain $port] {
            $inst setDoNotTouch 1
        }
    }
}

# Useful skew
# Each leaf net's share of the named clock gates gets its own chain of delay
# cells, so the gates keep their place in the tree.
if {[info exists late_clock_gates]} {
    set leaves [dict create]
    foreach gate [get_cells -hier $late_clock_gates -filter "ref_name=~ICG*"] {
        set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
        dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    set count 0
    dict for {leaf pins} $leaves {
        foreach cell $late_clock_delay {
            insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name gate_delay_$count -net_name gate_delay_net_$count
            set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
            set pins [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
            incr count
        }
    }
    puts "Useful skew: $count delay cells ahead of [llength [dict values $leaves]] leaf groups of clock gates"
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# With scan_en free the top's scan outputs look functional, but sign-off's
# functional mode holds them low through their gates, so repair leaves
# their setup alone
if {$level eq "ccm_top"} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Repair, with both corners loaded
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
foreach scene [dict keys $corners] {
    report_clock_latency -scenes $scene
}

connect_supplies
write_db $build/4_cts.odb
stage_done cts
