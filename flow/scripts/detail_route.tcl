# Antenna repair and detailed route from the global-route database
source flow/scripts/setup.tcl
source flow/$level/settings.tcl
# The level's settings of this stage and the stages before it, where a
# level keeps them apart from settings.tcl
foreach settings_stage {cts grt route} {
    if {[file exists flow/$level/settings_$settings_stage.tcl]} {
        source flow/$level/settings_$settings_stage.tcl
    }
}
read_db $build/5_1_grt.odb
set_dont_use $dont_use
set clock_layers [expr {[info exists clock_routing_layers] ? $clock_routing_layers : "M4-$max_routing_layer"}]
set_routing_layers -signal M2-$max_routing_layer -clock $clock_layers
file mkdir $build/reports

# Antennas
check_antennas -report_file $build/reports/antennas_grt.txt
if {$antenna_diode ne ""} {
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
} else {
    repair_antennas -jumper_only -iterations 5 -ratio_margin $antenna_ratio_margin
}

# Detailed route
set end_iteration [expr {[info exists droute_end_iteration] ? $droute_end_iteration : 64}]
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/maze.log \
    -droute_end_iter $end_iteration -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/antennas_route.txt

write_db $build/5_route.odb
stage_done route
