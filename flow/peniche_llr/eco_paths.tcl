# Third round of the top's change orders: paths and pins on the routed
# extraction (sourced by flow/peniche_llr/eco.tcl after its second round).
#
# The first two rounds repair on estimates: the resizer sizes and buffers
# each net on a Steiner tree of its own, and the hold round places its
# buffers where its estimate says. In the run of 9116912 the final top's
# routed database then missed three ways that the estimates did not show:
# - fb0_ok reached u_part0 over two hops of about 85 um each that the router
#   laid almost wholly on M2 (net1502, 85 um of M2; the port repeater's net,
#   83 um of M2): 34 ps and 23 ps of wire at SS and 105 ps of slew at the next
#   input, where an M4 to M6 route of the same length takes about half;
# - rb_ready reached the rebuild FIFO through two hold buffers (46 ps at SS)
#   that the hold round put on its shared wire, while the hold paths behind
#   them had 20 ps and more to spare once the second round's branch buffers
#   stood;
# - a BUFx24 drove 69 scan-enable pins over a 48 um chain of M3 with 17 um
#   of M2 (net10966): 324 ps at the far pins at FF against 320 ps, with 16 ps
#   at the driver.
# This round reads the routed result as sign-off does and acts on those
# causes directly. On every path under the setup margin at either corner
# (port paths with the port-path margins of swap_port_paths), each hold
# buffer whose removal leaves the hold paths through it at least
# eco_hold_margin at SS and at FF is removed (by a database edit, each read
# again after the removals before it), and each net with more than
# eco_net_delay_limit of wire delay is routed again on M6 and M7, whose
# wires have 12 ohm/um against 20 on M4 and M5 and 46 on M2. The global
# router takes a net to those layers while it is marked as a clock net that
# clocks no register and the clock layers are set to them; the mark is
# taken off after the detailed route, so the database and the DEF keep the
# nets as signals. A net with a load pin over eco_slew_fraction of the
# 320 ps limit is split instead: the half of its loads furthest from the
# driver get a buffer of their own at their centroid; a net of under four
# loads goes to M6 and M7 instead. Promoting net10966 to
# M4 and above alone took its far pins from 321.3 to 313.8 ps in a trial,
# since its pins stand in one column and the detailed router joined them on
# M3 within the pins' guides; the split took them to 118 ps. Only the
# changed nets are routed globally (set_nets_to_route); the others keep
# their wires and guides, and the detailed router completes the nets
# without wires. The round runs once: a second global_route in the same
# session stopped with a segmentation fault in
# GlobalRouter::getNetLayerRange, and the finishing stage's report on the
# final extraction shows what is left.

# Moving a net from M4 to M6 takes about 40% off its wire delay, so a net
# under 15 ps of wire gains under 6 ps for a detailed route around it: the
# base top of 9116912 had one net at 10.0 ps on a port path 2.4 ps under its
# margin, whose route stopped with DRT-1231 in a trial.
set eco_net_delay_limit 15.0
set eco_slew_limit 320.0
set eco_slew_fraction 0.95
set eco_split_cell BUFx12f_ASAP7_75t_SL
set eco_high_layers M6-M7

# A routed net longer than eco_detour_factor times its pins' half-perimeter
# plus eco_detour_slack counts as detoured. In the run of 5ab1520 the first
# round's incremental route laid about ten nets beside the rebuild engine's
# input ports 10 to 12 times longer than before it (8 fF to about 100 fF
# each; net12806, behind the hold buffer hold12815 on rs_last's path, took
# 962 ps of wire at SS), and the same nets routed again in the second
# round came back at 5 fF.
set eco_detour_factor 2.0
set eco_detour_slack 20.0

# the detailed route's length of a net (um), -1 without one
proc routed_length {name} {
    utl::teeStringBegin
    catch {report_wire_length -net $name -detailed_route}
    set text [utl::teeStringEnd]
    if {[regexp {detailed route wire length: ([0-9.eE+-]+)um} $text -> length]} { return $length }
    return -1
}

# half-perimeter of a net's pins (um)
proc net_hpwl {net} {
    set box [$net getTermBBox]
    return [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# {name why}: detoured nets with more than eco_net_delay_limit of wire
# delay on the paths under the setup margin
proc detoured_nets {margin} {
    set block [ord::get_db_block]
    set wires {}
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
    foreach path $paths {
        set before ""
        set before_direction ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set direction [get_property $pin direction]
            set arrival [get_property $point arrival]
            if {$direction eq "input" && $before_direction eq "output"} {
                set wire [expr {$arrival - $before}]
                set db_pin [sta::sta_to_db_pin $pin]
                if {$db_pin ne "NULL" && $wire > $::eco_net_delay_limit} {
                    set net [$db_pin getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend wires [list [$net getName] $wire] }
                }
            }
            set before $arrival
            set before_direction $direction
        }
    }
    set found [dict create]
    set seen [dict create]
    foreach item $wires {
        lassign $item name wire
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set net [$block findNet $name]
        set length [routed_length $name]
        set hpwl [net_hpwl $net]
        if {$length > $::eco_detour_factor * $hpwl + $::eco_detour_slack} {
            dict set found $name [format "%.1f um routed over %.1f um of pins, %.1f ps of wire" $length $hpwl $wire]
        }
    }
    return $found
}

# Nets lose their wires and are marked for the incremental global route by
# a reconnection of their driver (the router follows connections, not wires).
# Call between global_route -start_incremental and -end_incremental.
proc reroute_nets {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr count
    }
    return $count
}

# Remove a hold buffer by editing the database: its loads move to its input
# net, and it and its output net go. remove_buffers refuses buffers on
# input port paths (RSZ-0097): in the run of 5ab1520 it kept all 15 that
# the path round chose there. Returns the input net's name, or "" where the
# buffer drives a port.
proc remove_hold_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { return "" }
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set in [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$out getITerms] { if {[[$iterm getInst] getName] ne $name} { lappend loads $iterm } }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    return [$in getName]
}

# hold slack through a pin less the delay of the cell that drives it,
# the worse of SS and FF (ps)
proc hold_left_without {cell} {
    set in [get_pins -of_objects $cell -filter "direction == input"]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $in] != 1 || [llength $out] != 1} { return -1e9 }
    set worst 1e9
    foreach corner {SS FF} {
        set paths [find_timing_paths -path_delay min -through $out -corner $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set delay 0.0
        set before ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_full_name $pin] eq [get_full_name $out] && $before ne ""} {
                set delay [expr {$arrival - $before}]
            }
            set before $arrival
        }
        set worst [expr {min($worst, $slack - $delay)}]
    }
    return $worst
}

# {nets buffers}: nets to route again and hold buffers to remove, from the
# paths under the margin and the load pins near the slew limit
proc path_changes {margin} {
    set block [ord::get_db_block]
    set nets [dict create]
    set buffers [dict create]
    set kept [dict create]
    # The paths are read out first: a later find_timing_paths frees them.
    # Port paths take the margins of swap_port_paths (flow/peniche_llr/eco.tcl):
    # flat timing counts them from the flat mean, which can stand after this
    # level's port reference (inputs) or before it (outputs).
    lassign [port_references SS] reference top_mean flat_mean
    set input_margin [expr {$margin + max(0.0, max($top_mean, $flat_mean) - $reference)}]
    set output_margin [expr {$margin + max(0.0, $reference - min($top_mean, $flat_mean))}]
    puts [format "eco: path round margins: %.1f ps, inputs %.1f ps, outputs %.1f ps" $margin $input_margin $output_margin]
    set points {}
    set count 0
    set repeaters [dict create]
    set endpoints [dict create]
    set paths [find_timing_paths -path_delay max -slack_max [expr {max($input_margin, $output_margin)}] \
        -group_path_count 200 -endpoint_path_count 1]
    foreach path $paths {
        set limit $margin
        if {[get_property [get_property $path startpoint] is_port]} { set limit $input_margin }
        if {[get_property [get_property $path endpoint] is_port]} { set limit [expr {max($limit, $output_margin)}] }
        if {[get_property $path slack] >= $limit} continue
        incr count
        set end_pin [get_property $path endpoint]
        set end_cell [get_cells -quiet -of_objects $end_pin]
        if {$end_cell ne ""} {
            set end_inst [$block findInst [get_full_name $end_cell]]
            if {$end_inst ne "NULL" && [[$end_inst getMaster] isSequential]} { dict set endpoints [get_full_name $end_cell] 1 }
        }
        set list {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            lappend list [list $pin [get_property $pin direction] [get_property $point arrival] \
                [expr {$cell eq "" ? "" : [get_full_name $cell]}] [expr {$cell eq "" ? "" : [get_property $cell ref_name]}]]
        }
        lappend points $list
    }
    foreach list $points {
        set before ""
        set before_direction ""
        foreach point $list {
            lassign $point pin direction arrival name master
            # wire delay from a cell's output to the next input (a port's
            # first hop holds the driving cell's delay, and is left out)
            if {$direction eq "input" && $before_direction eq "output"} {
                set wire [expr {$arrival - $before}]
                set db_pin [sta::sta_to_db_pin $pin]
                if {$db_pin ne "NULL" && $wire > $::eco_net_delay_limit} {
                    set net [$db_pin getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                        dict set nets $net [format "%.1f ps of wire to %s" $wire [get_full_name $pin]]
                    }
                }
            }
            if {$direction eq "output" && ![string match hold* $name] && [string match BUF* $master]} {
                dict set repeaters $name 1
            }
            if {$direction eq "output" && [string match hold* $name] && [string match BUF* $master]
                && ![dict exists $buffers $name] && ![dict exists $kept $name]} {
                set left [hold_left_without [get_cells $name]]
                if {$left >= $::eco_hold_margin} {
                    dict set buffers $name [format "%.1f ps of hold left without it" $left]
                } else {
                    dict set kept $name 1
                    puts [format "eco: path round keeps %s, %.1f ps of hold left without it" $name $left]
                }
            }
            set before $arrival
            set before_direction $direction
        }
    }
    # load pins near the slew limit, at both corners (partition pins have
    # their own limit, the boundary slew, which the own checks hold)
    set limit [expr {$::eco_slew_fraction * $::eco_slew_limit}]
    set splits [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            set slew [max_pin_slew $pin]
            if {$slew > $limit} {
                dict set splits $net [format "%.1f ps of slew at %s" $slew [get_full_name $pin]]
            }
        }
    }
    foreach net [dict keys $splits] { dict unset nets $net }
    set relocations [dict create]
    foreach name [dict keys $repeaters] {
        set move [repeater_move $name]
        if {[llength $move]} { dict set relocations $name $move }
    }
    return [list $nets $buffers $splits $count $relocations [dict keys $endpoints]]
}

# Repeaters off their nets' span
# A buffer with one input and one output lengthens its two nets least when
# it stands inside the box of its input's driver and its output's loads. In
# the run of b26e5f9 the base top's rb_ready path to u_rs.rebuild_busy ran
# from the north strip down the channel between u_part2 and u_part3 to the
# repeater wire8048 at y 128.8 um and back up to its load at y 154.7 um
# (52 um more than the box), and missed setup by 10.2 ps at SS. A repeater
# on a path under its margin that stands more than eco_repeater_off outside
# that box is moved to the box's nearest point, placed among the cells that
# stand, and its two nets are routed again.
set eco_repeater_off 10.0

proc pin_location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] ok x y
    if {!$ok} {
        set box [[$object getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# {x y distance} in um: where the repeater goes and how far outside the box
# it stands, or {} where it stays
proc repeater_move {name} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { return {} }
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set in [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$in eq "NULL" || $out eq "NULL"} { return {} }
    set points {}
    foreach iterm [$in getITerms] { if {[$iterm isOutputSignal]} { lappend points [pin_location $iterm] } }
    foreach bterm [$in getBTerms] { lappend points [pin_location $bterm] }
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} { lappend points [pin_location $iterm] }
    }
    foreach bterm [$out getBTerms] { lappend points [pin_location $bterm] }
    if {[llength $points] < 2} { return {} }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nx [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set ny [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set off [expr {double(abs($nx - $x) + abs($ny - $y)) / $unit}]
    if {$off <= $::eco_repeater_off} { return {} }
    # The box can reach over a partition or an SRAM (wire12252 of the same
    # path, whose box lies over u_part3): such a repeater stays.
    set reach [expr {$unit}]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock]} continue
        set mbox [$other getBBox]
        if {$nx >= [$mbox xMin] - $reach && $nx <= [$mbox xMax] + $reach && $ny >= [$mbox yMin] - $reach && $ny <= [$mbox yMax] + $reach} {
            puts [format "eco: %s stays: the nearest point of its nets' box lies over %s" $name [$other getName]]
            return {}
        }
    }
    return [list [expr {double($nx) / $unit}] [expr {double($ny) / $unit}] $off]
}

proc move_repeater {name x y} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set dx [expr {round($x * $unit) - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {round($y * $unit) - ([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return $nets
}

# the round, on the routed extraction of the second
proc path_round {} {
    global out eco_setup_margin
    set block [ord::get_db_block]
    write_db $out/eco_round2.odb
    read_routed_timing $out/eco_round2.odb $out/eco_round2.spef
    report_timing_now eco_round2
    file delete $out/eco_round2.odb
    lassign [path_changes $eco_setup_margin] nets buffers splits count relocations endpoints
    puts [format "eco: path round: %d paths under their margins, %d nets to route on %s, %d hold buffers to remove, %d nets to split, %d repeaters to move" \
        $count [dict size $nets] $::eco_high_layers [dict size $buffers] [dict size $splits] [dict size $relocations]]
    dict for {net why} $nets { puts "eco:   [$net getName]: $why" }
    dict for {buffer why} $buffers { puts "eco:   $buffer: $why" }
    dict for {net why} $splits { puts "eco:   split [$net getName]: $why" }
    dict for {name move} $relocations {
        puts [format "eco:   move %s to (%.1f, %.1f), %.1f um outside its nets' box" $name {*}$move]
    }
    # The registers that end those paths take their SLVT twins, whose setup
    # time is shorter; the swap keeps the footprint, and one that takes hold
    # below its floor is taken back (flow/scripts/eco_swap.tcl). The swaps
    # come before the snapshot below, so their nets keep their wires.
    set swapped_ends 0
    foreach name $endpoints { incr swapped_ends [try_swap $name] }
    puts "eco: $swapped_ends of [llength $endpoints] path end registers swapped to SLVT"
    if {![dict size $nets] && ![dict size $buffers] && ![dict size $splits] && ![dict size $relocations]} return
    # A removed buffer's nets become one, its input net, which is routed
    # again on the high layers. Each buffer's hold is read again after the
    # ones before it are gone, since two on one path share its slack.
    set high_names [lmap net [dict keys $nets] { $net getName }]
    set split_names [lmap net [dict keys $splits] { $net getName }]
    if {[dict size $buffers]} {
        set removed 0
        foreach buffer [dict keys $buffers] {
            set left [hold_left_without [get_cells $buffer]]
            if {$left < $::eco_hold_margin} {
                puts [format "eco: path round keeps %s, %.1f ps of hold left without it after the removals before it" $buffer $left]
                continue
            }
            set net [remove_hold_buffer $buffer]
            if {$net eq ""} {
                puts "eco: path round keeps $buffer, which drives a port"
                continue
            }
            lappend high_names $net
            incr removed
        }
        puts "eco: $removed of [dict size $buffers] hold buffers removed"
    }
    set snapshot [placement_snapshot]
    set route_names {}
    # A net with too few loads to split goes to the high layers instead: in
    # the run of 5ab1520 the path round chose net10808 to net10816 (two
    # loads each, 1.1 to 1.9 ns of slew after the first round's detours) for
    # splits that split_net declines.
    foreach name $split_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set buffer [split_net $net $::eco_split_cell]
        if {$buffer eq ""} {
            lappend high_names $name
            continue
        }
        lappend route_names $name
        foreach iterm [[$block findInst $buffer] getITerms] {
            if {[$iterm isOutputSignal]} { lappend route_names [[$iterm getNet] getName] }
        }
    }
    set moved_names {}
    dict for {name move} $relocations {
        lassign $move x y
        lappend moved_names {*}[move_repeater $name $x $y]
    }
    if {[llength $split_names] || [llength $moved_names]} {
        place_changed $snapshot
        puts "eco: [unroute_changed $snapshot] nets around the split and moved buffers lose their wires"
        dict for {name move} $relocations {
            set box [[$block findInst $name] getBBox]
            set unit [$block getDbUnitsPerMicron]
            puts [format "eco: %s placed at (%.1f, %.1f)" $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
        }
    }
    set high {}
    foreach name [lsort -unique $high_names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [lsearch -exact $route_names $name] >= 0} continue
        $net setSigType CLOCK
        lappend high $net
        lappend route_names $name
    }
    lappend route_names {*}$moved_names
    set route_names [lsort -unique $route_names]
    foreach name $route_names {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set_nets_to_route $route_names
    set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::eco_high_layers
    global_route
    set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock M4-$::max_route_layer
    foreach name $route_names {
        set layers {}
        foreach guide [[$block findNet $name] getGuides] { dict incr layers [[$guide getLayer] getName] }
        puts "eco: $name guides by layer: $layers"
    }
    route_with_retries $out/eco_round3.drc.rpt
    if {![design_is_routed]} { error "eco: the design has unrouted nets after the path round" }
    foreach net $high { $net setSigType SIGNAL }
}
