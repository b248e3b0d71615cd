# Abstract of the partition for the top: LEF and one Liberty view a session
source flow/scripts/setup.tcl
read_db $build/3_place.odb
load_rc

# The view is written from the functional SDC without drivers
set ::ccm_timing_view 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement

set view $::env(CORNER_VIEW)
set corner [lindex [dict keys $corners] 0]
write_timing_model -scene $corner -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib

if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
