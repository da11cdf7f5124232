# llr_part change orders on the routed database
#
# Vt swaps (flow/scripts/eco_swap.tcl): first the clock buffers above the
# registers that arrive late at SS, which must stand within 5% of the period
# of the mean, then the cells on paths that still miss setup.

source flow/scripts/eco_swap.tcl

# Setup is closed to eco_setup_margin, and the late registers are brought
# within eco_skew_margin of the port skew limit (ps).
set eco_setup_margin 5
set eco_skew_margin 6

read_routed_parasitics $out/route.odb $out/eco.spef

swap_start
swap_late_clocks clk SS [expr {0.05 * $clock_period - $eco_skew_margin}]
swap_setup $eco_setup_margin
swap_report
report_timing_now eco

# slew and hold on the routed wires
# Slew and hold are repaired at global route on estimated wires. The routed
# base partition of b256f38 read 320.8 ps of slew at FF on net1216, 71 loads
# behind a BUFx10, against 320 ps, and -0.6 ps of hold at FF on a scan hop
# between two of count_store's pin-data registers, whose capture leaf stood
# 37 ps after the launch leaf once routed. On the routed extraction, the
# driver of a net with a load pin over 95% of the slew limit takes its SLVT
# twin, and a net still over it puts its far half of loads behind a buffer
# of their own. Endpoints under eco_hold_margin then get hold buffers. New
# cells are placed among the fixed ones, and their nets and their
# neighbours' are routed again.
set eco_slew_limit [expr {0.95 * 320.0}]
set eco_split_cell BUFx12f_ASAP7_75t_SL
set eco_hold_margin 3

proc slow_nets {limit} {
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [max_pin_slew $pin] <= $limit} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} { dict set nets $net 1 }
    }
    return [dict keys $nets]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [string map {\\ {}} [[$iterm getInst] getName]] }
    }
    return ""
}

set snapshot [placement_snapshot]
global_route -start_incremental
set slow [slow_nets $eco_slew_limit]
puts [format "eco: %d nets over %.0f ps of slew on the routed wires" [llength $slow] $eco_slew_limit]
foreach net $slow {
    set driver [net_driver $net]
    if {$driver ne "" && [try_swap $driver]} { puts "eco: [$net getName]: driver $driver to SLVT" }
}
foreach net [slow_nets $eco_slew_limit] {
    if {[split_net $net $eco_split_cell] eq ""} { puts "eco: [$net getName] is over the slew limit and has too few loads to split" }
}
set worst_hold [worst_hold]
puts [format "eco: hold on the routed wires %.1f ps" $worst_hold]
if {$worst_hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 1 -verbose
}
# A detailed route of the changed nets alone stopped with DRT-1231 and then
# kept 394 spacing violations over 64 iterations on the base partition of
# c8842cd, so every signal net is routed again on its global route.
set changed 0
foreach inst [[ord::get_db_block] getInsts] { if {![unchanged $snapshot $inst]} { incr changed } }
puts "eco: $changed cells new or changed in the slew and hold round"
if {$changed} {
    place_changed $snapshot
    unroute_changed $snapshot
}
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt
if {$changed} {
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    puts "eco: $unrouted signal nets to route again"
    route_with_retries $out/eco.drc.rpt
    if {![design_is_routed]} { error "eco: the design has unrouted nets" }
}
