# peniche_llr change orders on the routed database
#
# Vt swaps (flow/scripts/eco_swap.tcl): first the clock buffers above the
# registers that arrive late at SS, which must stand within 5% of the period
# of the mean, then the cells on paths that still miss setup. Hold buffers
# follow, and the nets around them are routed again.

source flow/scripts/eco_swap.tcl
source flow/scripts/eco_ports.tcl

# Setup is closed to eco_setup_margin, and the late registers are brought
# within eco_skew_margin of the port skew limit (ps).
set eco_setup_margin 5
set eco_skew_margin 6

read_routed_parasitics $out/route.odb $out/eco.spef

swap_start
swap_late_clocks clk SS [expr {0.05 * $clock_period - $eco_skew_margin}]
swap_setup $eco_setup_margin
swap_report
report_timing_now eco_swap

# electrical repair and hold buffers
# The region trees came out of detailed routing up to 48 ps faster than on
# the global routes, while the gated RS trees kept their delay, so paths from
# the regions into the rebuild logic lost their hold margin. Repair runs on
# the extracted parasitics, after the swaps. Setup repair here stopped with
# RSZ-0074, as it rebuilt a net from global routes that the routed database
# no longer matched, so setup is left to the swaps.
# Sign-off read the input hold paths up to 9 ps worse than the flow did
# (rs_data to the skid registers, -2.9 ps after a 10 ps margin here, and
# scan_in[16], -0.6 ps after 15 ps), and it times TT too, which the flow
# does not, hence 20 ps of hold margin.
set eco_hold_margin 20
set snapshot [placement_snapshot]
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5
global_route -start_incremental
# Port paths get repeaters on every hop over 150 um (flow/scripts/eco_ports.tcl).
# The final revision's top had fb0_valid's last 254 um to u_part0 without one
# (-22 ps), and scan-out port buffers of BUFx2 at the partitions' pins
# driving 188 um to the north edge (338 ps of slew against 320 ps). Hops of
# 100 to 150 um gained nothing: seq3_ready's two hops of 128 and 144 um took
# 206 ps with a BUFx12f in each against 192 ps without.
set port_hop_limit 150
puts "eco: [repeat_long_port_hops $port_hop_limit BUFx12f_ASAP7_75t_SL] repeaters on port paths"
# A BUFx10 with 105 loads beside the SRAM band reached 323 ps of slew at SS
# against 320 ps, 344 ps at FF.
repair_design -slew_margin $route_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 -verbose
place_changed $snapshot
puts "eco: [unroute_changed $snapshot] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt
detailed_route -output_drc $out/eco.drc.rpt -verbose 1
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
