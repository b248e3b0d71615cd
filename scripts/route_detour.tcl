# Global-route guide length of each net of one kind (CLOCK or SIGNAL)
# against its pins' half-perimeter, with the nets that detour most
#
#   DB=build/ccm_top/5_1_grt.odb KIND=CLOCK openroad -no_init -exit scripts/route_detour.tcl
#
# GUIDES names a guide file (of scripts/grt_probe.tcl) to read onto DB.
read_db $::env(DB)
if {[info exists ::env(GUIDES)]} {
    read_guides $::env(GUIDES)
}
set kind [expr {[info exists ::env(KIND)] ? $::env(KIND) : "CLOCK"}]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ne $kind} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {[llength $xs] < 2} {
        continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) / $micron}]
    }
    lappend rows [list [$net getName] $span $length]
}
if {[llength $rows] == 0} {
    puts "route_detour: no $kind net with guides"
    exit 1
}

set span_total 0.0
set guide_total 0.0
set long 0
set over_two 0
set over_three 0
foreach row $rows {
    lassign $row name span length
    set span_total [expr {$span_total + $span}]
    set guide_total [expr {$guide_total + $length}]
    if {$span > 20} {
        incr long
        if {$length > 2 * $span} {
            incr over_two
        }
        if {$length > 3 * $span} {
            incr over_three
        }
    }
}
if {$guide_total == 0} {
    puts "route_detour: the database holds no guides"
    exit 1
}
puts [format "route_detour %s nets %d half_perimeter_um %.0f guides_um %.0f longer_than_20um %d over_2x %d over_3x %d" \
          $kind [llength $rows] $span_total $guide_total $long $over_two $over_three]
foreach row [lrange [lsort -real -decreasing -index 3 [lmap row $rows {list {*}$row [expr {[lindex $row 2] - [lindex $row 1]}]}]] 0 9] {
    puts [format "  %-60s half-perimeter %7.1f um guides %7.1f um" {*}[lrange $row 0 2]]
}
