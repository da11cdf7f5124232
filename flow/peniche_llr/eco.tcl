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

# Routed parasitics, with the port budgets counted again from them
# The stage read the SDC before any parasitics were set, so its port budgets
# count from the register that was nearest the mean clock arrival without
# wires. On the final revision's routed top the flow read +4.1 ps of hold
# on rb_ready to rb_data[3] from that register, +0.6 ps with the SDC read on
# the routed parasitics, and sign-off -2.3 ps. The SDC is read again once
# the parasitics stand, and the
# parasitics once more after it, since a load set by the SDC is timed
# wrongly until they are read again.
# Flat timing counts the port budgets from the mean of all registers, which
# can stand before the reference that this level counts from at FF: its
# input hold paths into the top's registers then have that much less
# margin. From the hold round on, the SDC is read with the minimum input
# delays of clk lowered by that distance (eco_input_hold_offset, ps), so that
# hold repair closes those paths for both; maximum delays stay as written.
set eco_input_hold_offset 0.0
proc set_input_delay_offset {args} {
    set clock ""
    set min 0
    set positions {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { incr index; set clock [lindex $args $index] }
            -reference_pin { incr index }
            -min { set min 1 }
            default { if {![string match -* $word]} { lappend positions $index } }
        }
    }
    if {$min && $clock eq "clk" && [llength $positions]} {
        set at [lindex $positions 0]
        set args [lreplace $args $at $at [expr {[lindex $args $at] - $::eco_input_hold_offset}]]
    }
    set_input_delay_written {*}$args
}

proc reread_constraints {spef} {
    array unset ::clock_arrival::chosen
    if {$::eco_input_hold_offset > 0} {
        rename ::set_input_delay ::set_input_delay_written
        rename ::set_input_delay_offset ::set_input_delay
        set failed [catch {read_constraints $::sdc_func} message]
        rename ::set_input_delay ::set_input_delay_offset
        rename ::set_input_delay_written ::set_input_delay
        if {$failed} { error $message }
        puts [format "eco: minimum input delays of clk lowered by %.1f ps" $::eco_input_hold_offset]
    } else {
        read_constraints $::sdc_func
    }
    foreach corner {SS FF} { read_spef -corner $corner $spef }
    foreach name [lsort [array names ::clock_arrival::chosen]] { puts "eco: port budgets of [split $name ,]" }
}

proc read_routed_timing {db spef} {
    read_routed_parasitics $db $spef
    reread_constraints $spef
}

read_routed_timing $out/route.odb $out/eco.spef

# port references
# The block's port budgets count from the mean clock arrival at all its
# registers. Sign-off finds it among the top's own registers, one corner a
# session, and flat timing (scripts/checks/flat_timing.sh) among all of
# them, where the partitions' registers outnumber the top's sixteen to one.
# At this level those stand behind the partitions' clock pins, so their
# mean is estimated as each partition's pin arrival plus the mean behind the
# pin that its views give, weighted by its register count. This session has
# two corners, so its SDC counts from the register nearest both corners'
# means, which can stand well off the mean at SS alone. The setup margins of
# the port paths below take the distance from that register to the later
# (inputs) or earlier (outputs) of the two means at SS.
proc partition_registers {} {
    set file [open $::partition_views/$::partition.v]
    set count [llength [regexp -all -inline -line {^\s*(?:SDF|DFF|fakeram)\w*\s} [read $file]]]
    close $file
    return $count
}

proc clk_arrival {pin corner} {
    sta::worst_slack_cmd max
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]]
}

# {reference top_mean flat_mean} at the corner, in ps
proc port_references {corner} {
    set file [open [dict get $::block_clocks $corner]]
    set behind [string trim [read $file]]
    close $file
    set top_count [llength [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]]
    set top_mean [mean_clock_arrival clk $corner]
    set part_count [partition_registers]
    set sum [expr {$top_count * $top_mean}]
    set count $top_count
    foreach inst [macros_of $::partition] {
        set arrival [clk_arrival [sta::find_pin [$inst getName]/$::clock_port] $corner]
        set sum [expr {$sum + $part_count * ($arrival + $behind)}]
        incr count $part_count
    }
    set flat_mean [expr {$sum / $count}]
    set chosen [array names ::clock_arrival::chosen clk,*]
    if {[llength $chosen] != 1} { error "eco: [llength $chosen] port reference registers of clk" }
    set reference [clk_arrival $::clock_arrival::chosen([lindex $chosen 0]) $corner]
    puts [format "eco: %s port reference %.1f ps, mean %.1f ps at the top's %d registers, %.1f ps with the partitions' %d each" \
        $corner $reference $top_mean $top_count $flat_mean $part_count]
    return [list $reference $top_mean $flat_mean]
}

# Swaps on the paths that find_timing_paths gives with these options
proc swap_paths {margin args} {
    for {set round 0} {$round < 20} {incr round} {
        set names {}
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100 \
                -endpoint_path_count 1 {*}$args] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell ne ""} { dict set names [get_full_name $cell] 1 }
            }
        }
        set changed 0
        foreach name [dict keys $names] { incr changed [try_swap $name] }
        if {!$changed} break
    }
}

# clock balance on the routed parasitics
# Port budgets count from the mean clock arrival at the registers: at this
# level, and in sign-off, the mean of the top's own registers, and in flat
# timing the mean of all of them, which the partitions' registers set. The
# tree stage matches the two on placement estimates in steps of a delay
# buffer. Here the top's clock buffers on the path shared by all its
# registers, its region roots and the trunk's buffers are changed, one at a
# time and each the best of all, until the top's mean stands at the flat
# mean and the partition pins together at SS and FF. The worse of the two
# corners is the measure. An SLVT swap moves a clock about three times as
# far at SS as at FF, and a resize about twice (BUFx3 about once), so the
# top's buffers may also change size: in the run of 789ffeb the Vt swaps
# alone left the final top's registers 15.5 ps after the flat mean at FF
# and 7.5 ps at SS. The trunk's buffers keep their size, since their nets
# are routed on M6 by the global route stage, and a resized cell's nets are
# routed again below.
proc partition_pins {} {
    return [lmap inst [macros_of $::partition] { sta::find_pin [$inst getName]/$::clock_port }]
}

proc vt_twin {cell} {
    set master [get_property $cell ref_name]
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        set twin ${base}_ASAP7_75t_SL
    } elseif {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
        set twin ${base}_ASAP7_75t_L
    } else {
        return ""
    }
    if {[get_lib_cells -quiet */$twin] eq ""} { return "" }
    return $twin
}

# the top's mean and the partition pins' arrivals at each corner, in ps
proc clock_state {} {
    set state {}
    foreach corner {SS FF} {
        lappend state [mean_clock_arrival clk $corner] [lmap pin [partition_pins] { clk_arrival $pin $corner }]
    }
    return $state
}

# The partitions' registers stand the views' mean behind their pins.
proc clock_behind {corner} {
    set file [open [dict get $::block_clocks $corner]]
    set behind [string trim [read $file]]
    close $file
    return $behind
}

# {top_mean flat_mean pins} of a state at a corner
proc clock_groups {state corner} {
    lassign [lrange $state [expr {$corner eq "SS" ? 0 : 2}] end] top_mean pins
    set part_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $::clock_behind($corner)}]
    set parts [expr {[llength $pins] * $::partition_register_count}]
    set flat_mean [expr {($::top_register_count * $top_mean + $parts * $part_mean) / ($::top_register_count + $parts)}]
    return [list $top_mean $flat_mean $pins]
}

proc balance_error {state} {
    set worst 0.0
    foreach corner {SS FF} {
        lassign [clock_groups $state $corner] top_mean flat_mean pins
        set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
        set worst [expr {max($worst, abs($top_mean - $flat_mean), $spread)}]
    }
    return $worst
}

proc report_clock_groups {label state} {
    foreach corner {SS FF} {
        lassign [clock_groups $state $corner] top_mean flat_mean pins
        puts [format "eco: clock groups %s at %s: top %.1f ps, partition pins %s ps (registers %.1f ps behind), flat mean %.1f ps" \
            $label $corner $top_mean [join [lmap pin $pins { format %.1f $pin }] ", "] $::clock_behind($corner) $flat_mean]
    }
}

# The buffers from the clock port down to the first branch, the region roots,
# the root delay buffers of both sides and the trunk.
proc balance_candidates {} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[regexp {^(partition_trunk_\w+_buffer|u_part\d+_clock_buffer|clk_\w+_root|cts_delay_(clk|trunk)_\d+)$} $name]} {
            lappend names $name
        }
    }
    set net [[$block findBTerm clk] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match partition_trunk* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend buffers $inst
        }
        if {[llength $buffers] != 1} break
        lappend names [[lindex $buffers 0] getName]
        set net [[[lindex $buffers 0] findITerm Y] getNet]
    }
    return [lsort -unique $names]
}

# The masters that a candidate may take: its Vt twin, and for buffers off the
# trunk each of these sizes in either Vt.
set eco_balance_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc balance_options {name} {
    set cell [sta::find_instance $name]
    set master [get_property $cell ref_name]
    set options {}
    set twin [vt_twin $cell]
    if {$twin ne ""} { lappend options $twin }
    if {[regexp {^(partition_trunk_\w+_buffer|u_part\d+_clock_buffer|cts_delay_trunk_\d+)$} $name]} { return $options }
    foreach size $::eco_balance_sizes {
        foreach vt {L SL} {
            set other ${size}_ASAP7_75t_$vt
            if {$other eq $master || $other in $options || [get_lib_cells -quiet */$other] eq ""} continue
            lappend options $other
        }
    }
    return $options
}

# Cells whose size changed, with their master before: the hold round below
# places them again, between cells that stand, and routes their nets again.
set ::clock_resized [dict create]
proc clock_change {name master} {
    set cell [sta::find_instance $name]
    set before [get_property $cell ref_name]
    replace_cell $cell $master
    set inst [[ord::get_db_block] findInst $name]
    if {[[[ord::get_db] findMaster $before] getWidth] != [[$inst getMaster] getWidth]
        && ![dict exists $::clock_resized $name]} {
        dict set ::clock_resized $name $before
    }
}

# Each candidate's change is timed once, and the changes are chosen on the
# sum of their moves, which holds while each moves a different buffer.
set eco_balance_step 0.3
proc balance_clocks {} {
    set ::top_register_count [llength [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]]]
    set ::partition_register_count [partition_registers]
    foreach corner {SS FF} { set ::clock_behind($corner) [clock_behind $corner] }
    set start [clock_state]
    report_clock_groups before $start
    set moves {}
    set candidates 0
    foreach name [balance_candidates] {
        if {[dict exists $::swapped $name]} continue
        set cell [sta::find_instance $name]
        set master [get_property $cell ref_name]
        set options [balance_options $name]
        if {![llength $options]} continue
        incr candidates
        foreach other $options {
            replace_cell $cell $other
            set moved [clock_state]
            replace_cell $cell $master
            set move {}
            foreach {top pins} $moved {top_start pins_start} $start {
                lappend move [expr {$top - $top_start}] [lmap pin $pins pin_start $pins_start { expr {$pin - $pin_start} }]
            }
            lappend moves [list $name $master $other $move]
        }
    }
    puts [format "eco: clock balance %.1f ps off, %d candidate buffers, %d changes timed" \
        [balance_error $start] $candidates [llength $moves]]
    set state $start
    set error [balance_error $state]
    set chosen {}
    while {1} {
        set best ""
        set best_error $error
        foreach entry $moves {
            lassign $entry name master other move
            if {$name in $chosen} continue
            set trial {}
            foreach {top pins} $state {top_move pins_move} $move {
                lappend trial [expr {$top + $top_move}] [lmap pin $pins move_pin $pins_move { expr {$pin + $move_pin} }]
            }
            set trial_error [balance_error $trial]
            if {$trial_error < $best_error - $::eco_balance_step} {
                set best $entry
                set best_error $trial_error
                set best_state $trial
            }
        }
        if {$best eq ""} break
        lassign $best name master other
        lappend chosen $name
        set state $best_state
        set error $best_error
        clock_change $name $other
        puts [format "eco: clock balance %s %s to %s, %.1f ps off as estimated" $name $master $other $error]
    }
    set end [clock_state]
    report_clock_groups after $end
    puts [format "eco: clock balance %.1f ps off after %d swaps" [balance_error $end] [llength $chosen]]
}

swap_start
swap_late_clocks clk SS [expr {0.05 * $clock_period - $eco_skew_margin}]
balance_clocks
# The swaps above move the register that the port budgets count from along
# with the rest of the late ones: in a trial on the final revision it then
# stood 18 ps before the mean at SS, the hold repair below read the input
# paths' setup that much too well, and three hold buffers on rb_ready's
# shared wire left 184 paths into the rebuild FIFO at -25.5 ps. The SDC is
# read again once the clocks stand.
reread_constraints $out/eco.spef
swap_setup $eco_setup_margin
proc swap_port_paths {} {
    global eco_setup_margin
    lassign [port_references SS] reference top_mean flat_mean
    set input_offset [expr {max(0.0, max($top_mean, $flat_mean) - $reference)}]
    set output_offset [expr {max(0.0, $reference - min($top_mean, $flat_mean))}]
    puts [format "eco: port path margins at SS: inputs %.1f ps, outputs %.1f ps more" $input_offset $output_offset]
    swap_paths [expr {$eco_setup_margin + $input_offset}] -from [all_inputs -no_clocks]
    swap_paths [expr {$eco_setup_margin + $output_offset}] -to [all_outputs]
}
swap_port_paths

# early port registers
# Sign-off holds every register on a port path within 5% of the period of
# the mean at each corner. In the run of 789ffeb the final top's
# cfg_rdata[128] stood 47.2 ps before the mean at FF, against 44.4 ps, on a
# leaf of BUFx12. A leaf buffer above a port register that stands earlier
# than the mean by more than the limit, at SS or FF, takes the largest
# smaller size of its Vt that brings its registers within the limit at both
# corners; none is taken where none does.
proc port_registers {} {
    set pins [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]]
    set names [dict create]
    foreach pin $pins {
        if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
        dict set names [get_full_name $cell] 1
    }
    return $names
}

proc slow_early_leaves {clock limit} {
    set registers [port_registers]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set by_leaf [dict create]
    dict for {pin corners} $latencies {
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict lappend by_leaf [$iterm getInst] $pin
            }
        }
    }
    set leaves [dict create]
    foreach corner {SS FF} {
        set mean [mean_clock_arrival $clock $corner]
        dict for {pin corners} $latencies {
            if {![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} continue
            if {$mean - [sta::time_sta_ui [dict get $corners $corner]] <= $limit} continue
            foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    dict set leaves [$iterm getInst] 1
                }
            }
        }
    }
    set changed 0
    foreach inst [dict keys $leaves] {
        set name [$inst getName]
        set cell [sta::find_instance $name]
        set master [get_property $cell ref_name]
        if {![regexp {^BUFx(\d+)\w*_ASAP7_75t_(\w+)$} $master -> size vt]} continue
        set sinks [dict get $by_leaf $inst]
        set taken ""
        foreach smaller [lreverse $::eco_balance_sizes] {
            if {![regexp {^BUFx(\d+)} $smaller -> other_size] || $other_size >= $size} continue
            set other ${smaller}_ASAP7_75t_$vt
            if {[get_lib_cells -quiet */$other] eq ""} continue
            replace_cell $cell $other
            set inside 1
            foreach corner {SS FF} {
                set mean [mean_clock_arrival $clock $corner]
                foreach sink $sinks {
                    if {abs([clk_arrival $sink $corner] - $mean) > $limit} { set inside 0 }
                }
            }
            replace_cell $cell $master
            if {$inside} { set taken $other; break }
        }
        if {$taken eq ""} {
            puts "eco: early leaf $name ($master): no smaller size brings its registers within [format %.1f $limit] ps"
            continue
        }
        clock_change $name $taken
        puts "eco: early leaf $name $master to $taken"
        incr changed
    }
    return $changed
}
puts "eco: [slow_early_leaves clk [expr {0.05 * $clock_period - $eco_skew_margin}]] early port register leaves slowed"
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
# scan_in[16], -0.6 ps after 15 ps) while the flow counted the port budgets
# from a register chosen without wires, and a margin of 20 ps was taken.
# With the SDC read on the routed parasitics the two agree within a few ps,
# and 20 ps put hold buffers on rb_ready's wire ahead of its fanout to the
# rebuild FIFO in a trial on the final top (sign-off -17.5 ps of setup on 30
# FIFO paths, hold +11.1 ps). The margin is 10 ps; the second round below
# checks the routed result, TT's hold lies between SS's and FF's.
set eco_hold_margin 10
lassign [port_references FF] reference top_mean flat_mean
set eco_input_hold_offset [expr {max(0.0, $reference - $flat_mean)}]
reread_constraints $out/eco.spef
set snapshot [placement_snapshot]
dict for {name before} $::clock_resized {
    set inst [[ord::get_db_block] findInst $name]
    dict set snapshot $inst [list [$inst getLocation] $before]
}
puts "eco: [dict size $::clock_resized] clock buffers resized, to be placed and routed again"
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
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent 5 -verbose
place_changed $snapshot
puts "eco: [unroute_changed $snapshot] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco.congestion.rpt
route_with_retries $out/eco.drc.rpt
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# second round on the routed change orders
# The first round repairs hold on the routes from before it, and the nets
# around its buffers are routed again. On the final revision's top, the
# path from rb_ready to rb_data[3] had 20 ps of hold margin in that round
# and +0.6 ps on the extraction after it (sign-off: -2.3 ps). The routed
# result is extracted again, and endpoints under eco_check_margin get hold
# buffers in a second round with its own detailed route.
set eco_check_margin 8
source flow/peniche_llr/eco_paths.tcl
write_db $out/eco_round1.odb
read_routed_timing $out/eco_round1.odb $out/eco_round1.spef
set worst_hold [worst_hold]
puts [format "eco: hold after the first round %.1f ps" $worst_hold]
report_timing_now eco_round1
# Setup lost to the first round's hold buffers is taken back by Vt swaps,
# which keep each cell's footprint and need no routing.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set detoured [dict create]
if {$worst_setup < $eco_setup_margin} {
    puts [format "eco: setup after the first round %.1f ps" $worst_setup]
    # Nets on those paths that the first round's route laid far longer than
    # their pins' span are routed again in this round (detoured_nets,
    # flow/peniche_llr/eco_paths.tcl).
    set detoured [detoured_nets $eco_setup_margin]
    puts "eco: [dict size $detoured] detoured nets on paths under the setup margin"
    dict for {name why} $detoured { puts "eco:   $name: $why" }
    set ::swap_hold_floor [expr {min($::hold_margin, $worst_hold)}]
    swap_setup $eco_setup_margin
    swap_port_paths
    swap_report
    set worst_hold [worst_hold]
}
# Slew is repaired again on the same extraction: in the run of 789ffeb a
# scan-enable buffer that the first round added reached 321.1 ps at its far
# sink at SS once routed, against 320 ps.
set snapshot [placement_snapshot]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
if {$worst_hold < $eco_check_margin} {
    repair_timing -hold -hold_margin $eco_check_margin -setup_margin $eco_setup_margin -max_buffer_percent 1 -verbose
}
set round2 0
foreach inst [[ord::get_db_block] getInsts] { if {![unchanged $snapshot $inst]} { incr round2 } }
puts "eco: second round, $round2 cells new or changed"
set rerouted [reroute_nets [dict keys $detoured]]
if {$rerouted} { puts "eco: $rerouted detoured nets to route again in the second round" }
if {$round2 || $rerouted} {
    if {$round2} {
        place_changed $snapshot
        puts "eco: [unroute_changed $snapshot] nets to route again in the second round"
    }
    global_route -end_incremental -congestion_report_file $out/eco_round2.congestion.rpt
    route_with_retries $out/eco_round2.drc.rpt
    if {![design_is_routed]} { error "eco: the design has unrouted nets after the second round" }
} else {
    global_route -end_incremental -congestion_report_file $out/eco_round2.congestion.rpt
}
file delete $out/eco_round1.odb

# third round: paths and pins on the routed extraction
path_round

# last step: Vt swaps on the path round's routed extraction
# The path round's route and moved repeaters change the wires of the paths
# it mends and of their neighbours, and nothing times them before the
# finishing report. In the run of 67556d4 the base top ended at -1.9 ps at
# SS on two rebuild paths (u_rs.u_rebuild.q_coef[6] into fifo[243], through
# the XOR sums and three repeaters down the east channel), where sign-off
# read the same. Swaps keep each cell's footprint, so no wire moves. Hold is
# judged anew on this extraction: a cell refused in an earlier round may
# be taken now, and the floor is the hold margin or the worst hold as it
# stands, whichever is lower.
write_db $out/eco_round3.odb
read_routed_timing $out/eco_round3.odb $out/eco_round3.spef
file delete $out/eco_round3.odb
report_timing_now eco_round3
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < $eco_setup_margin} {
    puts [format "eco: setup after the path round %.1f ps" $worst_setup]
    set swapped_before [dict size $::swapped]
    set ::refused {}
    set ::swap_hold_floor [expr {min($::hold_margin, [worst_hold])}]
    swap_setup $eco_setup_margin
    swap_port_paths
    puts "eco: last step, [expr {[dict size $::swapped] - $swapped_before}] cells swapped to SLVT"
    swap_report
}
