# Holds a placed database of either level and the flow's settings to the floorplan and scan plan.
# openroad -exit scripts/ci/check_floorplan.tcl, with DESIGN and CHECK_DB set;
# CHECK_SETUP replaces flow/$DESIGN/setup.tcl, CHECK_LEGAL=1 adds check_placement.

set ::env(BUILD_DIR) [file dirname $::env(CHECK_DB)]
source flow/scripts/common.tcl
source flow/scripts/scan.tcl
if {[info exists ::env(CHECK_SETUP)]} { source $::env(CHECK_SETUP) }

set passed 0
set failed 0
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
proc result {item ok message} {
    if {$ok} {
        incr ::passed
        puts "check_floorplan: pass $item: $message"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL $item: $message"
    }
}

# A step that cannot run is a failure of its own item.
proc guarded {item body} {
    if {[catch {uplevel 1 $body} message]} { result $item 0 "could not run: $message" }
}

read_physical
read_db $::env(CHECK_DB)
read_timing
apply_dont_use
guarded sdc {
    read_constraints $sdc_func
    result sdc 1 "$sdc_func read with every name matched"
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::unit)}] }
lassign [core_box_um] cx0 cy0 cx1 cy1
set die [$block getDieArea]

# routing layers: signals up to the level's top layer, supply up to its own
set level_top_layer [dict get {llr_part M6 peniche_llr M7} $design]
set supply_top_layer [dict get {llr_part M6 peniche_llr M9} $design]
result layers [expr {$max_route_layer eq $level_top_layer}] \
    "flow routes up to $max_route_layer (this level: M1 to $level_top_layer)"
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $level_top_layer]
set supply_index [lsearch $layer_order $supply_top_layer]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set layer [expr {$via eq "NULL" ? [[[$box getBlockVia] getTopLayer] getName] : [[$via getTopLayer] getName]}]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {[lsearch $layer_order $layer] > $supply_index} { dict set high "supply $layer" 1 }
        }
    }
}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_index : $top_index}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layer_order $layer] > $limit} { dict set high "pin $layer" 1 }
        }
    }
}
result layers [expr {![dict size $high]}] \
    [expr {[dict size $high] ? "shapes too high: [dict keys $high]" : "no signal pin above $level_top_layer, no supply above $supply_top_layer"}]

# macros: inside the core, apart, on the grid, oriented as planned, with halos
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
# planned orientation and pin edge of each macro
set expected [dict create]
if {$design eq "llr_part"} {
    foreach inst [macros_of $plane_sram] {
        set index [plane_index $inst]
        if {$index in $west_planes} {
            dict set expected [$inst getName] $west_orientation
        } elseif {$index in $east_planes} {
            dict set expected [$inst getName] $east_orientation
        } elseif {$index == $spine_plane} {
            dict set expected [$inst getName] $spine_plane_orientation
        }
    }
    foreach inst [macros_of $count_sram] { dict set expected [$inst getName] $count_orientation }
    foreach inst [macros_of $table_sram] { dict set expected [$inst getName] $table_orientation }
    set planned_macros 9
} else {
    foreach inst [macros_of $partition] { dict set expected [$inst getName] R0 }
    foreach inst [macros_of $rs_sram] {
        dict set expected [$inst getName] [expr {[string match *u_p_bank* [$inst getName]] ? "MY" : "R0"}]
    }
    set planned_macros 12
}
result macros [expr {[llength $macros] == $planned_macros && [dict size $expected] == $planned_macros}] \
    "[llength $macros] macros, [dict size $expected] of them in the plan ($planned_macros expected)"

set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    lappend boxes [list $name $x0 $y0 $x1 $y1]
    set inside [expr {$x0 >= $cx0 - 1e-6 && $y0 >= $cy0 - 1e-6 && $x1 <= $cx1 + 1e-6 && $y1 <= $cy1 + 1e-6}]
    result "inside $name" $inside [format "(%.3f %.3f) to (%.3f %.3f) in core (%.3f %.3f) to (%.3f %.3f)" $x0 $y0 $x1 $y1 $cx0 $cy0 $cx1 $cy1]
    set dx [expr {($x0 - $cx0) / 0.054}]
    set dy [expr {($y0 - $cy0) / 0.270}]
    set on_grid [expr {abs($dx - round($dx)) < 1e-3 && abs($dy - round($dy)) < 1e-3}]
    result "grid $name" $on_grid [format "origin %.3f, %.3f um from the core's corner (sites of 0.054, rows of 0.270)" \
        [expr {$x0 - $cx0}] [expr {$y0 - $cy0}]]
    set status [$inst getPlacementStatus]
    result "fixed $name" [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
    set orientation [$inst getOrient]
    set planned [expr {[dict exists $expected $name] ? [dict get $expected $name] : "none"}]
    result "orientation $name" [expr {$orientation eq $planned}] "$orientation, planned $planned"

    # SRAM pins face their logic: east when mirrored, else west. A partition's
    # bus pins face south.
    if {[[$inst getMaster] getName] eq "llr_part"} {
        set low 0
        set bus 0
        foreach iterm [$inst getITerms] {
            if {![regexp {^(seq|llr|fb)_} [[$iterm getMTerm] getName]]} continue
            incr bus
            if {[um [[$iterm getBBox] yMax]] <= $y0 + $pin_length + 1e-6} { incr low }
        }
        result "pins $name" [expr {$bus > 0 && $low == $bus}] "$low of $bus bus pins on the south edge"
    } else {
        set pins_x 0.0
        set pin_count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set pins_x [expr {$pins_x + [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
            incr pin_count
        }
        set side [expr {$pins_x / max($pin_count, 1) > ($x0 + $x1) / 2 ? "east" : "west"}]
        set centre [expr {($x0 + $x1) / 2 < ($cx0 + $cx1) / 2 ? "west" : "east"}]
        set wanted [expr {$planned in {MY} ? "east" : "west"}]
        result "pins $name" [expr {$side eq $wanted}] "signal pins on the $side edge, the $wanted edge planned (macro in the core's $centre half)"
    }

    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result "halo $name" 0 "no halo"
    } else {
        set least [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
        result "halo $name" [expr {$least >= $macro_halo - 1e-6}] [format "halo %.3f um, at least %.3f" $least $macro_halo]
    }
}

set overlaps {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $i] a ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] b bx0 by0 bx1 by1
        set apart [expr {$ax1 <= $bx0 + 1e-6 || $bx1 <= $ax0 + 1e-6 || $ay1 <= $by0 + 1e-6 || $by1 <= $ay0 + 1e-6}]
        if {!$apart} { lappend overlaps "$a and $b" }
    }
}
result overlap [expr {![llength $overlaps]}] \
    [expr {[llength $overlaps] ? "[llength $overlaps] overlapping pairs, first [lindex $overlaps 0]" : "no two macros overlap"}]

# top: partitions in one row with narrow channels, RS pairs in the north
# strip, outline about twice as wide as tall
if {$design eq "peniche_llr"} {
    set row [lmap inst [macros_of $partition] { $inst getBBox }]
    set ys [lsort -unique [lmap box $row { $box yMin }]]
    result "partition row" [expr {[llength $row] == 4 && [llength $ys] == 1}] \
        "[llength $row] partitions on [llength $ys] rows"
    for {set k 1} {$k < [llength $row]} {incr k} {
        set channel [um [expr {[[lindex $row $k] xMin] - [[lindex $row $k-1] xMax]}]]
        result "channel $k" [expr {$channel > 0 && $channel <= $max_channel + 1e-6}] \
            [format "u_part%d to u_part%d: %.3f um apart, at most %.1f" [expr {$k - 1}] $k $channel $max_channel]
    }
    # no connection from a cell to a cell on the far side of a partition,
    # both beside the partitions' extent: the top has no horizontal track
    # across a partition, so such a hop is routed around its north or south
    # end (a repeater in a channel and the next one in the east channel)
    set row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row]
    set row_y0 [[lindex $row 0] yMin]
    set row_y1 [[lindex $row 0] yMax]
    set hops {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set beside {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            if {[$box yMax] <= $row_y0 || [$box yMin] >= $row_y1} continue
            lappend beside [list [$box xMin] [$box xMax] [$inst getName]]
        }
        foreach a $beside {
            foreach b $beside {
                foreach part $row {
                    if {[lindex $a 1] <= [$part xMin] && [lindex $b 0] >= [$part xMax]} {
                        lappend hops "[$net getName] ([lindex $a 2] to [lindex $b 2])"
                    }
                }
            }
        }
    }
    set hops [lsort -unique $hops]
    result "channel hops" [expr {![llength $hops]}] \
        [expr {[llength $hops] ? "[llength $hops] connections across a partition, first [lindex $hops 0]" : "no connection across a partition beside the partitions"}]
    set row_top [um [tcl::mathfunc::max {*}[lmap box $row { $box yMax }]]]
    set low_srams {}
    foreach inst [macros_of $rs_sram] {
        if {[um [[$inst getBBox] yMin]] < $row_top + 2 * $macro_halo - 1e-6} { lappend low_srams [$inst getName] }
    }
    result "north strip" [expr {[llength [macros_of $rs_sram]] == 8 && ![llength $low_srams]}] \
        [format "%d RS SRAMs, %d below the north strip (above %.3f um)" [llength [macros_of $rs_sram]] [llength $low_srams] $row_top]
    set pairs 0
    foreach inst [macros_of $rs_sram] {
        if {![string match *u_p_bank* [$inst getName]]} continue
        set twin [$block findInst [string map {u_p_bank u_q_bank} [$inst getName]]]
        if {$twin eq "NULL"} continue
        set p [$inst getBBox]
        set q [$twin getBBox]
        if {[$p yMin] == [$q yMin] && [$p xMax] < [$q xMin]} { incr pairs }
    }
    result "rs pairs" [expr {$pairs == 4}] "$pairs of 4 banks with P facing its Q from the west"
    set aspect [expr {double([$die dx]) / [$die dy]}]
    lassign $outline_aspect_band low high
    result outline [expr {$aspect >= $low && $aspect <= $high}] \
        [format "die %.3f x %.3f um, aspect %.2f, band %.2f to %.2f" [um [$die dx]] [um [$die dy]] $aspect $low $high]
}

# keep-outs: no row and, once legal, no standard cell within a macro's halo
set intruders {}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $boxes {
        lassign $macro name x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 - $macro_halo + 1e-6 && [um [$box xMin]] < $x1 + $macro_halo - 1e-6 &&
            [um [$box yMax]] > $y0 - $macro_halo + 1e-6 && [um [$box yMin]] < $y1 + $macro_halo - 1e-6} {
            lappend intruders "[$inst getName] near $name"
        }
    }
}
if {$legal} {
    result keepout [expr {![llength $intruders]}] \
        [expr {[llength $intruders] ? "[llength $intruders] cells in halos, first [lindex $intruders 0]" : "no standard cell in any halo"}]
}
set rows_in 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $boxes {
        lassign $macro name x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 - $macro_halo + 1e-6 && [um [$box xMin]] < $x1 + $macro_halo - 1e-6 &&
            [um [$box yMax]] > $y0 - $macro_halo + 1e-6 && [um [$box yMin]] < $y1 + $macro_halo - 1e-6} {
            incr rows_in
        }
    }
}
result keepout [expr {!$rows_in}] "$rows_in rows reach into a macro's halo"

# utilization
set util [utilization]
lassign $utilization_band low high
result utilization [expr {$util >= $low && $util <= $high}] \
    [format "%.1f%% of the core less macros, band %.0f%% to %.0f%%" [expr {100 * $util}] [expr {100 * $low}] [expr {100 * $high}]]

# pins: bus south, the rest north, on the vertical pin layer, in order
proc pin_place {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach {edge bases y_edge} [list south $south_pins [um [$die yMin]] north $north_pins [um [$die yMax]]] {
    guarded "pins $edge" {
        set wrong {}
        set last_x -1
        set out_of_order 0
        set pins [ordered_pins $bases]
        foreach bterm $pins {
            if {![llength [$bterm getBPins]]} { lappend wrong "[$bterm getName] unplaced"; continue }
            lassign [pin_place $bterm] layer x y
            if {$layer ne $pin_layer_vertical || abs($y - $y_edge) > $pin_length} {
                lappend wrong "[$bterm getName] on $layer at y $y"
            }
            if {$x <= $last_x} { incr out_of_order }
            set last_x $x
        }
        result "pins $edge" [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? "[llength $wrong] off the $edge edge, first [lindex $wrong 0]" : "[llength $pins] pins on the $edge edge on $pin_layer_vertical"}]
        if {$edge eq "south"} {
            result "pin order" [expr {!$out_of_order}] "$out_of_order bus pins out of interface order"
            if {[info exists south_pin_count]} {
                result "pin count" [expr {[llength $pins] == $south_pin_count}] \
                    "[llength $pins] bus pins on the south edge, $south_pin_count planned"
            }
        }
    }
}
set placed_pins [llength [ordered_pins [concat $south_pins $north_pins]]]
set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
result "pins all" [expr {$placed_pins == $signal_ports}] "$placed_pins of $signal_ports signal ports on a planned edge"

# scan: chains from scan_in to scan_out through every scan flop, scan_en on every SE
proc follow {net} {
    # The loads of a net, through buffers and inverters.
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isSequential]} {
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend loads {*}[follow [$other getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}
# whether a net is the port's net, or reaches it through the port buffer
# and other buffers
proc drives_port {net port_net} {
    if {$net eq $port_net} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]] || [$master isSequential]} continue
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [drives_port [$other getNet] $port_net]} { return 1 }
        }
    }
    return 0
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $name] && ![string match ICG* $name]} {
        lappend plain [$inst getName]
    }
}
result "scan flops" [expr {[llength $scan_flops] && ![llength $plain]}] \
    "[llength $scan_flops] scan flops, [llength $plain] flops without scan"

set enable [$block findBTerm scan_en]
if {$enable eq "NULL"} {
    result "scan enable" 0 "no scan_en port"
} else {
    set reached [dict create]
    foreach iterm [follow [$enable getNet]] { dict set reached [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1 }
    set missing 0
    foreach inst $scan_flops { if {![dict exists $reached [$inst getName]/SE]} { incr missing } }
    result "scan enable" [expr {!$missing}] "$missing scan flops with SE off scan_en"
}

set in_chains 0
for {set k [scan_first_port]} {$k < [scan_first_port] + $scan_chains} {incr k} {
    set port [$block findBTerm scan_in\[$k\]]
    set end [$block findBTerm scan_out\[$k\]]
    if {$port eq "NULL" || $end eq "NULL"} {
        result "chain $k" 0 "scan_in\[$k\] or scan_out\[$k\] is missing"
        continue
    }
    guarded "chain $k" {
        set net [$port getNet]
        set length 0
        set last ""
        while 1 {
            set next [lsearch -all -inline [lmap iterm [follow $net] {
                expr {[[$iterm getMTerm] getName] eq "SI" ? [$iterm getInst] : ""}}] ?*]
            if {[llength $next] != 1} break
            set last [lindex $next 0]
            incr length
            if {$length > [llength $scan_flops]} { error "loop in chain $k" }
            set net [[$last findITerm QN] getNet]
        }
        # The chain ends where its last QN reaches scan_out through the gate.
        set ends 0
        foreach iterm [follow $net] {
            if {[string match AND* [[[$iterm getInst] getMaster] getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"
                        && [drives_port [$other getNet] [$end getNet]]} { set ends 1 }
                }
            }
        }
        set sync_end [expr {$last ne "" && [string match $sync_first_stage [$last getName]]}]
        result "chain $k" [expr {$length > 0 && $ends && !$sync_end}] \
            "$length flops, [expr {$ends ? "ends at scan_out\[$k\]" : "does not reach scan_out\[$k\]"}][expr {$sync_end ? ", ends on a synchronizer's first stage" : ""}]"
        incr in_chains $length
    }
}
set extra [llength [lsearch -all [lmap bterm [$block getBTerms] { string match scan_in* [$bterm getName] }] 1]]
result "scan chains" [expr {$extra == [scan_first_port] + $scan_chains && $in_chains == [llength $scan_flops]}] \
    "$extra scan_in ports for $scan_chains chains from scan_in\[[scan_first_port]\], $in_chains of [llength $scan_flops] scan flops in chains"

# constraints: nothing unconstrained
guarded unconstrained {
    set file $out/check_setup.txt
    check_setup -unconstrained_endpoints > $file
    set text [string trim [exec cat $file]]
    result unconstrained [expr {$text eq ""}] [expr {$text eq "" ? "check_setup is clean" : [lindex [split $text \n] 0]}]
}

# supply: every supply net connected
foreach net {VDD VSS} {
    guarded "grid $net" {
        # Before legal placement the cells' rails are not on the grid yet.
        set scope [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$scope -error_file $out/check_grid_$net.rpt} message]} {
            result "grid $net" 0 $message
        } else {
            result "grid $net" 1 "check_power_grid passed"
        }
    }
}

# legal placement, after detailed placement
if {$legal} {
    guarded placement {
        if {[catch {check_placement -verbose} message]} {
            result placement 0 $message
        } else {
            result placement 1 "check_placement is clean"
        }
    }
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
