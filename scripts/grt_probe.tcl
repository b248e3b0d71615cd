# Global route of a placed top without repair, for its congestion report
# and guides, and with TIMING=1 its timing on placement estimates and on the
# route, with the corner of CORNER_VIEW alone. Nothing is written back to
# the database.
#
#   DB=build/ccm_top/4_cts.odb OUT=build/probe LEVEL=ccm_top BUILD_DIR=build/ccm_top \
#       PORT_VIEWS=build/ccm_port/grt_views [ROUNDS=0] [GRT_ARGS=-resistance_aware] \
#       [TIMING=1 CORNER_VIEW=slow] [CLOCK_LAYERS=M5-M7] openroad -no_init -threads 4 -exit scripts/grt_probe.tcl
#
# The route is set up as flow/scripts/grt.tcl sets it up: the level's
# clock layers (or CLOCK_LAYERS), layer adjustments, the tree's rule taken
# off where the level routes clocks without it, pin access and the level's
# pre_global_route step.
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
read_db $::env(DB)
load_rc
set out $::env(OUT)
file mkdir $out
set timing [expr {[info exists ::env(TIMING)] && $::env(TIMING)}]

proc probe_timing {name} {
    global out
    set ::build $out
    report_stage_timing $name
    report_clock_latency > $out/${name}_latency.txt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {cap slew fanout} \
        -digits 1 -format full_clock_expanded > $out/${name}_paths_full.txt
}

if {$timing} {
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
    estimate_parasitics -placement
    probe_timing placement_estimate
}

if {[info exists ::env(CLOCK_LAYERS)]} {
    set clock_routing_layers $::env(CLOCK_LAYERS)
}
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : "M4-$max_routing_layer"}]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_clock_ndr] && !$route_clock_ndr} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
}
pin_access
if {[llength [info procs pre_global_route]]} {
    pre_global_route
}
set rounds [expr {[info exists ::env(ROUNDS)] ? $::env(ROUNDS) : 0}]
set extra [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : ""}]
set start [clock seconds]
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations $rounds -allow_congestion \
    -verbose {*}$extra
puts "global_route: [expr {[clock seconds] - $start}] s"
write_guides $out/route.guide

if {$timing} {
    estimate_parasitics -global_routing
    probe_timing global_route
}
