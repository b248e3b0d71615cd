# Global route and repair on its parasitics; writes 5_1_grt.odb
source flow/scripts/setup.tcl
source flow/$level/settings.tcl
# The level's settings of this stage and the stages before it, where a
# level keeps them apart from settings.tcl
foreach settings_stage {cts grt} {
    if {[file exists flow/$level/settings_$settings_stage.tcl]} {
        source flow/$level/settings_$settings_stage.tcl
    }
}
source flow/scripts/report_timing.tcl
read_db $build/4_cts.odb
load_rc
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
set_dont_use $dont_use
file mkdir $build/reports
set block [ord::get_db_block]

# Global route
# A level may give its clock nets other layers (clock_routing_layers)
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : "M4-$max_routing_layer"}]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# A level may route its clock nets without the tree's non-default rule. On
# overflow the router drops the rule from eight nets a round and routes
# again, which at the top's 252 rule nets would take about 30 rounds.
if {[info exists route_clock_ndr] && !$route_clock_ndr} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
pin_access
# A level's own step ahead of the global route (settings_grt.tcl)
if {[llength [info procs pre_global_route]]} {
    pre_global_route
}
# A level may give fewer rip-up rounds and take the overflow on to the
# detailed router, whose rounds are shorter than the global router's
set congestion_iterations [expr {[info exists grt_congestion_iterations] ? $grt_congestion_iterations : 50}]
set congestion_flags [expr {[info exists grt_allow_congestion] && $grt_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations $congestion_iterations \
    -verbose {*}$congestion_flags

# Repair on routed estimates. The router then reroutes only what changed.
# A level may leave repair to its ECO stage: at the top, repair_design on
# global-route parasitics had not finished its first tenth of the nets
# after 18 minutes.
if {![info exists grt_repair] || $grt_repair} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    if {![info exists grt_hold_repair] || $grt_hold_repair} {
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -verbose
    }

    # Only new and resized cells move while they are legalized, so that the
    # incremental route leaves the other nets, and the clock nets above all,
    # as they are. With only the tree's cells held, legalization took all of
    # the top's 124,018 cells and the reroute took their clock wires too:
    # the registers' latency at slow was then 214-967 ps, against 207-885 ps
    # on a route of the same placement without repair.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt {*}$congestion_flags
}
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing grt
connect_supplies
write_db $build/5_1_grt.odb
stage_done grt
