# Global route of a placed top without repair, for its congestion report
# and guides. Nothing is written back to the database.
#
#   DB=build/ccm_top/3_place.odb OUT=build/probe LEVEL=ccm_top BUILD_DIR=build/ccm_top \
#       PORT_VIEWS=build/ccm_port openroad -no_init -threads 4 -exit scripts/grt_probe.tcl
source flow/scripts/setup.tcl
source flow/$level/settings.tcl
read_db $::env(DB)
load_rc
file mkdir $::env(OUT)

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT)/congestion.rpt -congestion_iterations 0 -allow_congestion -verbose
write_guides $::env(OUT)/route.guide
