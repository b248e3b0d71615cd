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

# Scan enable tree. The top's scan_en reaches 18,619 flops; left to repair,
# each buffer it inserts rebuilds the Steiner tree of the whole net, which
# held the timing-driven placement in one net for over an hour. Each bin of
# the scan placement gets its own buffer for its flops' enables instead.
if {[info exists scan_enable_bin]} {
    set block [ord::get_db_block]
    set bin [expr {round($scan_enable_bin * [$block getDbUnitsPerMicron])}]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set groups [dict create]
    foreach iterm [$scan_enable getITerms] {
        if {[[$iterm getMTerm] getName] ne "SE"} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {$x / $bin}],[expr {$y / $bin}]" $iterm
    }
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set index 0
    dict for {key iterms} $groups {
        set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
        set net [odb::dbNet_create $block scan_enable_net_$index]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_enable
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    global_connect
    puts "Scan enable: $index buffers, one a [format %.0f $scan_enable_bin] um bin"
}

# Synthesis leaves one tie cell for each constant in a module, and at the
# top one of them drove 144 pins across 450 um with a slew of 2.9 ns. Each
# load gets a tie cell of its own, placed with it by global placement. Run
# after global placement, the split left the next repair_design recomputing
# delays for over 40 minutes without a progress line.
if {[info exists tie_separation]} {
    foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
        repair_tie_fanout -separation $tie_separation $port
    }
}

# Every port gets its own buffer
buffer_ports

# The top's write multiplexers in rows under their bank channels
set write_mux_names {}
if {[info exists write_mux_rows]} {
    source flow/scripts/write_mux_place.tcl
    set write_mux_names [lmap inst [place_write_muxes] {$inst getName}]
    puts "Write multiplexers: [llength $write_mux_names] cells placed"
}

set routability [expr {$place_routability ? "-routability_driven" : ""}]
set reweight [expr {[info exists place_timing_reweight] ? [list -timing_driven_net_reweight_overflow $place_timing_reweight] : ""}]
global_placement -timing_driven {*}$routability {*}$reweight -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns $repair_tns_percent -sequence "unbuffer,sizeup,swap,buffer,clone,split"

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach name $write_mux_names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/scripts/report_timing.tcl
report_stage_timing place

connect_supplies
write_db $build/3_place.odb
write_def $build/3_place.def
