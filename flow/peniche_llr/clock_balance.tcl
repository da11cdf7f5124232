# Clock balance of peniche_llr's tree stage
#
# The top's registers hang on region roots and clock gates, and the partition
# pins on their trunk, all fed from the clk port's net. Each is balanced by
# delay buffers at its own root, measured at SS on placement parasitics.

proc place_buffer {master name input output x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc pin_arrival {name corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc clock_edit_end {} {
    detailed_placement
    estimate_parasitics -placement
}

proc delay_name {prefix} {
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_$::clock_delay_index] ne "NULL"} { incr ::clock_delay_index }
    return ${prefix}_$::clock_delay_index
}

# region roots and clock gates
# A register belongs to the nearest region root or clock gate above it.
proc group_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver findITerm CLK] }
        if {[regexp {^clk_\w+_root$} [$driver getName]]} { return [$driver findITerm A] }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc group_means {} {
    set sums [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        set root [group_of [sta::sta_to_db_pin $pin]]
        if {$root eq ""} continue
        dict lappend sums [$root getName] [sta::time_sta_ui [dict get $corners SS]]
    }
    return [dict map {name times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# Each group is delayed at its root pin until it comes within a step of the
# group that was latest at the start.
proc balance_groups {prefix} {
    set means [group_means]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    for {set round 0} {$round < 30} {incr round} {
        set early {}
        dict for {name mean} $means {
            puts [format "clock: group %s at %.1f ps, target %.1f ps" $name $mean $target]
            if {$target - $mean > $::clk_delay_step} { lappend early $name }
        }
        if {![llength $early]} break
        foreach name $early {
            lassign [[sta::sta_to_db_pin [sta::find_pin $name]] getAvgXY] ok x y
            set buffer [delay_name $prefix]
            insert_buffer -buffer_cell $::clk_delay_buffer -load_pins [get_pins $name] \
                -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
                -buffer_name $buffer -net_name ${buffer}_net
            incr added
        }
        clock_edit_end
        set means [group_means]
    }
    puts "clock: $added group delay buffers"
}

# A buffer between a port's net and some of its loads
proc delay_root {master port_net loads name x y} {
    set delayed [clock_net ${name}_net]
    foreach load $loads {
        $load disconnect
        $load connect $delayed
    }
    return [place_buffer $master $name $port_net $delayed $x $y]
}

proc port_buffer_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $unit}]]
}

# partitions against the top's registers
# The partitions' registers arrive at their pins plus their own tree's mean,
# which the partition's views give. Buffers go in at the root of whichever
# side is early, the register tree's or the trunk's, until the two meet within
# a step.
proc partition_registers {mean} {
    set sum 0.0
    set pins [lmap inst [macros_of $::partition] { $inst findITerm $::clock_port }]
    foreach iterm $pins { set sum [expr {$sum + [pin_arrival [$iterm getName] SS]}] }
    return [expr {$sum / [llength $pins] + $mean + $::partition_clock_offset}]
}

proc trunk_head {port_net} {
    set iterm [[lindex [macros_of $::partition] 0] findITerm $::clock_port]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { error "the partition clock trunk does not reach [$port_net getName]" }
        set input [[$driver findITerm A] getNet]
        if {$input eq $port_net} { return $driver }
        set net $input
    }
    error "the partition clock trunk does not reach [$port_net getName]"
}

proc match_partitions {prefix} {
    set file [open [dict get $::block_clocks SS]]
    set partition_mean [string trim [read $file]]
    close $file
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    lassign [port_buffer_location clk] x y
    set side ""
    for {set round 0} {$round < 40} {incr round} {
        set target [partition_registers $partition_mean]
        set clk_mean [mean_clock_arrival clk SS]
        puts [format "clock: partition registers %.1f ps, clk registers %.1f ps" $target $clk_mean]
        set head [trunk_head $port_net]
        if {$target - $clk_mean > $::clk_delay_step && $side ne "trunk"} {
            set side registers
            set loads [lmap iterm [$port_net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $head} { set iterm } else { continue }
            }]
                delay_root $::clk_delay_buffer $port_net $loads [delay_name ${prefix}_clk] $x $y
            clock_edit_end
        } elseif {$clk_mean - $target > $::clk_delay_step && $side ne "registers"} {
            set side trunk
            lassign [$head getLocation] head_x head_y
                delay_root $::clk_delay_buffer $port_net [list [$head findITerm A]] [delay_name ${prefix}_trunk] $head_x $head_y
            clock_edit_end
        } else {
            break
        }
    }
    foreach inst [macros_of $::partition] {
        set name [$inst getName]/$::clock_port
        puts [format "clock: %s at %.1f ps" $name [pin_arrival $name SS]]
    }
}

# aclk against clk
# Transfers between the two are timed as synchronous, so aclk's registers are
# delayed at its root until they meet clk's within a step.
proc match_aclk {prefix} {
    set port_net [[[ord::get_db_block] findBTerm aclk] getNet]
    lassign [port_buffer_location aclk] x y
    for {set round 0} {$round < 40} {incr round} {
        set clk_mean [mean_clock_arrival clk SS]
        set aclk_mean [mean_clock_arrival aclk SS]
        puts [format "clock: clk registers %.1f ps, aclk registers %.1f ps" $clk_mean $aclk_mean]
        if {$clk_mean - $aclk_mean <= $::aclk_delay_step} break
        set loads [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
        delay_root $::aclk_delay_buffer $port_net $loads [delay_name ${prefix}_aclk] $x $y
        clock_edit_end
    }
}

# wide leaves
# The register clock pins of a leaf buffer's net, or nothing when the net
# also drives a buffer, a clock gate, a macro or a partition.
proc leaf_registers {inst} {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { return {} }
    set sinks {}
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} { return {} }
        lappend sinks $load
    }
    return $sinks
}

# half-perimeter of the clock pins' box, in database units
proc sinks_span {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc sinks_centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

# Each leaf buffer whose registers spread wider than span_um is split along
# its wider axis at the cut that leaves the wider half narrowest; the far
# half goes to a new buffer of the same cell, fed from the same branch net.
# Returns the number of buffers added.
proc split_wide_leaves {span_um} {
    set block [ord::get_db_block]
    set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
    set queue {}
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]] && [llength [leaf_registers $inst]] > 1} {
            lappend queue $inst
        }
    }
    set added 0
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks [leaf_registers $inst]
        if {[llength $sinks] < 2 || [sinks_span $sinks] <= $span} continue
        set xs {}
        set ys {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set ordered [lmap entry [lsort -integer -index $axis [lmap iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            list $iterm $x $y
        }]] { lindex $entry 0 }]
        set best 1
        set best_span ""
        for {set cut 1} {$cut < [llength $ordered]} {incr cut} {
            set worse [expr {max([sinks_span [lrange $ordered 0 $cut-1]], [sinks_span [lrange $ordered $cut end]])}]
            if {$best_span eq "" || $worse < $best_span} {
                set best_span $worse
                set best $cut
            }
        }
        set far [lrange $ordered $best end]
        set input [[$inst findITerm A] getNet]
        set name [delay_name [$inst getName]_split]
        set net [clock_net ${name}_net]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [sinks_centre $far] x y
        set buffer [place_buffer [[$inst getMaster] getName] $name $input $net $x $y]
        $inst setLocation {*}[sinks_centre [lrange $ordered 0 $best-1]]
        puts [format "cts: leaf %s split, %d of %d registers to %s" [$inst getName] [llength $far] [llength $sinks] $name]
        lappend queue $inst $buffer
        incr added
    }
    return $added
}

set ::clock_delay_index 0

# registers on branch nets
# A register left on a net that also feeds leaf buffers hangs on an upper
# wire of the tree. In the base top one register of the gated rebuild tree
# was left on such a net, 86 um from its wire buffer, and its clock pin saw
# 71.8 ps of slew at TT against 60 ps in sign-off; a leaf buffer of the same
# net stood 6 um from it. Each such register moves to the leaf buffer of its
# own net that stands nearest, where one stands nearer than the net's driver.
# A buffer counts as a leaf when it drives only registers, so that a leaf
# that feeds an SRAM's clock buffer keeps its registers. Returns the number
# of registers moved.
proc registers_to_leaves {} {
    set block [ord::get_db_block]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers {}
        set leaves {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
            } elseif {[string match BUF* [$master getName]] && [llength [leaf_registers $inst]]} {
                lappend leaves $inst
            }
        }
        if {$driver eq "" || ![llength $registers] || ![llength $leaves]} continue
        lassign [$driver getAvgXY] ok dx dy
        foreach iterm $registers {
            lassign [$iterm getAvgXY] ok x y
            set best ""
            set best_distance [expr {abs($x - $dx) + abs($y - $dy)}]
            foreach leaf $leaves {
                lassign [[$leaf findITerm A] getAvgXY] ok lx ly
                set distance [expr {abs($x - $lx) + abs($y - $ly)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
            if {$best eq ""} continue
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            puts [format "cts: register %s moved from branch net %s to leaf %s" \
                [[$iterm getInst] getName] [$net getName] [$best getName]]
            incr moved
        }
    }
    return $moved
}
