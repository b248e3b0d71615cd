# Abstract of the partition for the top: LEF and one Liberty view a session.
# From the placed partition with estimated parasitics, the views serve the
# top's synthesis and placement; from the routed one, with the corner's
# extracted parasitics, its clock tree, routing and sign-off. Views from the
# global route, with its estimates, let the top's clock tree start while the
# partition is detail-routed.
source flow/scripts/setup.tcl
set view $::env(CORNER_VIEW)
set stage $::env(ABSTRACT_STAGE)
set views $::env(ABSTRACT_DIR)
file mkdir $views
read_db $build/$stage.odb
load_rc

# The view is written from the functional SDC without drivers
set ::ccm_timing_view 1
if {$stage eq "3_place"} {
    read_sdc constraints/$level.func.sdc
    estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    estimate_parasitics -global_routing
} else {
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    read_spef $build/${stage}_$view.spef
}

set corner [lindex [dict keys $corners] 0]
write_timing_model -scene $corner -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

# The forwarded clock comes out as a register's output with a negative
# delay, which the top would take as its generated clock's latency
exec python3 flow/scripts/view_clock_output.py $views/${level}_$view.lib tx_fclk tx_clk >@ stdout

# Mean clock latency of the port registers, which the top's tree balances
# against. The view's clock tree paths span every register, gated rows too.
set latency [open $views/${level}_${view}_latency.tcl w]
puts $latency "# Mean latency in ps of the registers behind the partition's pins, $stage, $view corner"
set port_cells [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}
foreach clock [get_clocks *] {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count > 0} {
        puts $latency [format "dict set port_latency %s %.1f" [get_name $clock] [expr {$sum / $count}]]
    }
}
close $latency

if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
