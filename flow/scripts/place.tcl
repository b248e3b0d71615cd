# Placement: global and detailed, timing-driven, with design repair
source flow/scripts/setup.tcl
source flow/$level/settings.tcl
read_db $build/2_3_scan.odb
load_rc
read_sdc constraints/$level.func.sdc

# The flow leaves scan_en and test_mode free, so that shift paths and the
# test-mode reset bypass are timed and repaired together with function
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# With scan_en free the top's scan outputs look functional, but sign-off's
# functional mode holds them low through their gates, so repair leaves
# their setup alone
if {$level eq "ccm_top"} {
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
set_dont_use $dont_use

# Every port gets its own buffer
buffer_ports

set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent -sequence "unbuffer,sizeup,swap,buffer,clone,split"

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/scripts/report_timing.tcl
report_stage_timing place

connect_supplies
write_db $build/3_place.odb
write_def $build/3_place.def
