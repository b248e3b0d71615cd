# Libraries, corners and RC for every stage of the team's flow

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "ccm_top"} {
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeram_256x64.lef
    # The partition's placed views up to the top's placement, its routed
    # views from the clock tree on
    set port_views [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/ccm_port"}]
    read_lef $port_views/ccm_port.lef
}

# Timing views, slow corner first
source $platform/liberty_suppressions.tcl
# The fast RVT SIMPLE view is a later release whose XOR and half-adder arcs
# differ from the slow view's
suppress_message STA 1111
# A timing view is written in a session with its corner alone
set corner_tags {slow {ss SS} fast {ff FF} typical {tt TT}}
if {[info exists ::env(CORNER_VIEW)]} {
    set corners [dict get $corner_tags $::env(CORNER_VIEW)]
} else {
    set corners [concat [dict get $corner_tags slow] [dict get $corner_tags fast]]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
}
if {$level eq "ccm_top"} {
    # The SRAMs have a typical view only, derated in the SDC
    set view_names {ss slow ff fast tt typical}
    foreach corner [dict keys $corners] {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty -corner $corner $port_views/ccm_port_[dict get $view_names $corner].lib
    }
}

# Cells kept out of mapping and repair. DFFHQx4 has no scan twin, and the
# x1p and xp sizes are barred by the platform for routability.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Layers
if {$level eq "ccm_port"} {
    set top_layer M5
} else {
    set top_layer M7
}

proc load_rc {} {
    global platform top_layer
    source $platform/setRC.tcl
    # Clock nets are estimated on M5, whose resistance is a third of the
    # platform's clock default.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
}

# Supply pins of every cell on their nets. Port buffers and the forwarded
# clock's cells are dont_touch, which global_connect skips.
proc connect_supplies {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    global_connect
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

proc stage_done {name} {
    global build
    puts "STAGE $name done, peak memory [expr {[exec ps -o rss= -p [pid]] / 1024}] MB"
}
