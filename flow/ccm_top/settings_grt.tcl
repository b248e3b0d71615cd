# ccm_top settings of the global-route stage

# Share of each layer's tracks that global routing leaves free. The
# partition's 0.5 on M2 and 0.25 above left 120,348 units of overflow after
# five rounds at the top, whose own cells stand at about 30% beside the
# partitions and so take far fewer tracks for their pins. With these and ten
# rounds a placement on this outline came to 13,055.
set route_layer_adjustment {M2 0.3 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set grt_congestion_iterations 20
set grt_allow_congestion 1
# The router drops the tree's non-default rule eight nets a round on
# overflow, and the top has 252 such nets, so they route without it
set route_clock_ndr 0
# Setup is repaired on the global route's parasitics. On a route without
# rip-up rounds the tracker's worst path read 150 ps slower than on
# placement's estimates, mostly one weak driver on a long wire. Hold is not
# repaired here. After the rounds the clock nets' detours spread the
# registers' latency from 444-689 ps to 248-1205 ps, which hold buffers
# cannot mend, and with both corners in one session the gated clocks take
# the slow corner's latency at the fast one too.
set grt_repair 1
# Setup repair on the global route's parasitics: after the tree built on
# the mended RTL it went from -202.2 to -74.5 ps in 3,400 moves (about
# 1.5 hours at 8 threads; run record top-grt-legalize). The
# -max_iterations bound below is added to the stage's repair_timing call
# from the hook, which grt.tcl runs ahead of the global route; that run
# shows that the bound does not end the repair at this many moves, so the
# stage's run time is not known beforehand. grt.tcl itself stays as the
# partition's global route read it, so that the partition's stages are not
# run again.
set grt_repair_iterations 300
# Legalization after repair moves only the new and resized cells. Buffers
# that repair_design puts on a long wire over an SRAM can lie farther from
# a free site than the legalizer's default reach (500 sites, 100 rows,
# about 27 um each way, while the data buffer's SRAMs are up to 84 um
# tall): in that run five such buffers in the data buffer found no site
# and the stage stopped after 2.6 hours. The hook therefore saves the
# repaired database before legalization (5_1_grt_repaired.odb, a restart
# point beside the stage's result) and, when legalization fails, runs it
# again with a reach of grt_dpl_retry_reach um in x and y.
set grt_dpl_retry_reach {60 120}
proc pre_global_route {} {
    if {[llength [info commands ::repair_timing_unbounded]] == 0} {
        rename ::repair_timing ::repair_timing_unbounded
        proc ::repair_timing {args} {
            if {"-setup" in $args && "-max_iterations" ni $args} {
                lappend args -max_iterations $::grt_repair_iterations
            }
            puts "repair_timing $args"
            ::repair_timing_unbounded {*}$args
        }
    }
    if {[llength [info commands ::detailed_placement_default_reach]] == 0} {
        rename ::detailed_placement ::detailed_placement_default_reach
        proc ::detailed_placement {args} {
            write_db $::build/5_1_grt_repaired.odb
            if {[catch {::detailed_placement_default_reach {*}$args} message]} {
                puts "detailed_placement: $message; again with -max_displacement {$::grt_dpl_retry_reach}"
                ::detailed_placement_default_reach {*}$args -max_displacement $::grt_dpl_retry_reach
            }
        }
    }
}
set grt_hold_repair 0
# Clock nets stay on M4 to M7 (grt.tcl's default). Routed on M5 to M7
# alone, so that the rounds would not detour them around the signal wires
# of M4, the registers' latency at slow on the route of the same tree came
# to 553-916 ps against 543-881 ps, and setup to -323.0 ps against
# -293.8 ps (run record top-synth-names, global route probes).
