# Abstract of a level for its parent: LEF and one Liberty view a session.
# The partition's views serve the top. From its floorplan they serve the
# top's synthesis. From the placed partition with estimated parasitics, they
# serve the top's floorplan and placement; from the routed one, with the corner's extracted parasitics, its clock tree,
# routing and sign-off. Views from the global route, with its estimates, let
# the top's clock tree start while the partition is detail-routed. The
# routed top's views are the block's hand-off to the chip.
source flow/scripts/setup.tcl
set view $::env(CORNER_VIEW)
set stage $::env(ABSTRACT_STAGE)
set views $::env(ABSTRACT_DIR)
file mkdir $views
read_db $build/$stage.odb
load_rc

# Forwarded clocks and the transmit clocks they invert
if {$level eq "ccm_port"} {
    set forwarded {tx_fclk tx_clk}
} else {
    set forwarded {}
    foreach port {0 1 2 3} {
        lappend forwarded p${port}_tx_fclk p${port}_tx_clk
    }
}

# The view is written from the functional SDC without drivers, which
# write_timing_model would count into every arc. The partition's SDC leaves
# them out in a view session. The top's SDC sets them in every session, so
# its set_driving_cell is skipped while it is read.
set ::ccm_timing_view 1
proc read_view_sdc {} {
    global level forwarded
    rename ::set_driving_cell ::view_set_driving_cell
    proc ::set_driving_cell {args} {}
    set failed [catch {read_sdc constraints/$level.func.sdc} message]
    rename ::set_driving_cell {}
    rename ::view_set_driving_cell ::set_driving_cell
    if {$failed} {
        error $message
    }

    # A forwarded clock is made by the parent on its own pin, so the view
    # keeps the arc from the transmit clock in its place
    foreach {pin -} $forwarded {
        set clock [get_clocks -quiet $pin]
        if {[llength $clock]} {
            delete_generated_clock $clock
        }
    }
}

if {$stage eq "2_1_floorplan"} {
    # Pins and cell delays alone, for the top's synthesis, which keeps the
    # partition a black box and reads none of its arcs
    read_view_sdc
} elseif {$stage eq "3_place"} {
    read_view_sdc
    estimate_parasitics -placement
} elseif {$stage eq "4_cts"} {
    # The tree's database, with placement estimates, serves trials of the
    # views before the route
    set ::clock_tree_built 1
    read_view_sdc
    estimate_parasitics -placement
} elseif {$stage eq "5_1_grt"} {
    set ::clock_tree_built 1
    read_view_sdc
    estimate_parasitics -global_routing
} else {
    set ::clock_tree_built 1
    read_view_sdc
    read_spef $build/${stage}_$view.spef
}

set corner [lindex [dict keys $corners] 0]
write_timing_model -scene $corner -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib

# A forwarded clock comes out as a register's output with a negative
# delay, which the parent would take as its generated clock's latency
exec python3 flow/scripts/view_clock_output.py $views/${level}_$view.lib {*}$forwarded >@ stdout

# Mean clock latency of the partition's port registers, which the top's
# tree balances against. The view's clock tree paths span every register,
# gated rows too. Behind the top's pins most registers sit inside the
# partitions, whose clock pins alone this would average, so the chip takes
# the top's latency from its view's clock tree paths.
if {$level eq "ccm_port"} {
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
}

if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
