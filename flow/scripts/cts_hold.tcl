# Hold repair after the tree, at the fast corner alone
#
# With both corners in one session, a gated or generated clock takes the
# slow corner's latency at the fast one too, and the tree step's repair
# missed fast-corner hold on flops behind clock gates. Sign-off times one
# corner at a time, so this pass repairs hold as it will be judged.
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
read_db $build/4_cts.odb
load_rc

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use $dont_use

# A level may take out the hold buffers of the tree stage's repair, which
# ran with both corners loaded, and repair hold here alone
# (settings_cts.tcl: corner_hold_only)
if {[info exists corner_hold_only] && $corner_hold_only} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    # remove_buffers with no instance, or with one that it does not match,
    # takes every buffer (given a list of cell objects it took 29,681 where
    # 3,108 were named), so the names go in one by one and the count of
    # instances is checked after
    set before [llength [[ord::get_db_block] getInsts]]
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
    set removed [expr {$before - [llength [[ord::get_db_block] getInsts]]}]
    if {$removed != [llength $names]} {
        error "cts_hold: $removed instances removed where [llength $names] hold buffers were named"
    }
    puts "Removed $removed hold buffers of the tree stage"
}

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts_hold

connect_supplies
write_db $build/4_cts.odb
stage_done cts_hold
