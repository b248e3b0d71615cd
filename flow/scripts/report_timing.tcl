# Timing summary per clock, worst paths with their depth, and area

proc path_depth {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set slash [string last / $name]
        if {$slash < 0} {
            continue
        }
        set inst [string range $name 0 [expr {$slash - 1}]]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return [expr {[llength $cells] - 1}]
}

proc report_stage_timing {stage} {
    global build
    file mkdir $build/reports
    set summary [open $build/reports/${stage}_timing.txt w]
    puts $summary [format "%-10s %-5s %10s %12s %10s" clock check wns_ps tns_ps failing]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        foreach {check kind} {setup max hold min} {
            set ends [find_timing_paths -path_group $name -path_delay $kind -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0]
            set worst 0.0
            set total 0.0
            foreach path_end $ends {
                set slack [get_property $path_end slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
            }
            puts $summary [format "%-10s %-5s %10.1f %12.1f %10d" $name $check $worst $total [llength $ends]]
        }
    }
    close $summary

    set paths [open $build/reports/${stage}_paths.txt w]
    puts $paths [format "%8s %5s  %s" slack_ps depth "startpoint -> endpoint"]
    foreach clock [get_clocks *] {
        puts $paths "[get_name $clock]:"
        foreach path_end [find_timing_paths -path_group [get_name $clock] -path_delay max -group_path_count 20 \
                              -endpoint_path_count 1 -sort_by_slack] {
            puts $paths [format "%8.1f %5d  %s -> %s" [get_property $path_end slack] [path_depth $path_end] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
    close $paths

    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        > $build/reports/${stage}_checks_max.txt
    report_checks -path_delay min -group_path_count 3 -digits 1 > $build/reports/${stage}_checks_min.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_drv.txt
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set area_file [open $build/reports/${stage}_area.txt w]
    puts $area_file [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\nutilization_pct %.1f" \
        $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    close $area_file
    puts [exec cat $build/reports/${stage}_timing.txt]
    puts [exec head -12 $build/reports/${stage}_paths.txt]
    puts [exec cat $build/reports/${stage}_area.txt]
}
