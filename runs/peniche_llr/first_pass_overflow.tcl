# Global route of a top's clock-tree database with the stage's layer
# adjustments but no rip-up iterations, so that the congestion report shows
# where the first pass of the router found more wires than tracks, before
# any net was detoured. Run from a checkout whose build/ holds the partition
# views, with DESIGN=peniche_llr, PROBE_DB (the database) and PROBE_OUT (a
# folder); overflow_nets.py summarises PROBE_OUT/congestion.rpt.
source flow/scripts/common.tcl
source flow/scripts/backend.tcl
load_built $::env(PROBE_DB)
set pout $::env(PROBE_OUT)
file mkdir $pout
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
pin_access
global_route -congestion_report_file $pout/congestion.rpt -verbose -allow_congestion -congestion_iterations 0
estimate_parasitics -global_routing
foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "first_pass: %s setup wns %s ps" $corner [sta::format_time [sta::worst_slack_scene $scene max] 1]]
}
