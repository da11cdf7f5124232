# Change orders on the port paths of a routed top, for a level's eco.tcl
#
# A port path runs from a port through its chain of buffers to the first
# other cell or partition pin, or from a partition's output pin through
# buffers to a port. The place stage gives such wires repeaters every 60 um,
# but later setup repair takes buffers out again (its buffer removal), and
# left hops of up to 253 um (fb0_valid into u_part0, -22 ps at SS, 323 ps of
# slew at the pin). Each hop of a port path longer than the limit gets
# repeaters spaced evenly along its Manhattan route.

# nets of the port paths: (net, driver iterm or bterm, load iterm or bterm)
# for each net that has one driver and one load
proc port_path_hops {} {
    set block [ord::get_db_block]
    set hops {}
    set seen {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        # walk upstream to a partition output or a port, then downstream
        set todo [list $net]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set drivers {}
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            foreach b [$net getBTerms] {
                if {[$b getIoType] eq "INPUT"} { lappend drivers $b } else { lappend loads $b }
            }
            if {[llength $drivers] == 1 && [llength $loads] == 1} {
                lappend hops [list $net [lindex $drivers 0] [lindex $loads 0]]
            }
            # follow buffers both ways
            foreach iterm [concat $drivers $loads] {
                if {[is_bterm $iterm]} continue
                if {![is_buffer_master [[$iterm getInst] getMaster]]} continue
                foreach other [[$iterm getInst] getITerms] {
                    set n [$other getNet]
                    if {$n eq "NULL" || [$n getSigType] ne "SIGNAL"} continue
                    if {![dict exists $seen [$n getName]]} { lappend todo $n }
                }
            }
        }
    }
    return $hops
}

proc is_buffer_master {master} {
    expr {[string match BUF* [$master getName]] && ![$master isBlock]}
}

# centre of an iterm's or bterm's pin shapes, in database units
proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters on every port-path hop longer than limit_um: the hop is split
# into equal parts along an L-shaped route. Returns the number of repeaters.
proc repeat_long_port_hops {limit_um cell} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set added 0
    foreach hop [port_path_hops] {
        lassign $hop net driver load
        lassign [term_centre $driver] x0 y0
        lassign [term_centre $load] x1 y1
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        set length [expr {(abs($dx) + abs($dy)) / double($unit)}]
        if {$length <= $limit_um} continue
        set parts [expr {int(ceil($length / $limit_um))}]
        set name [$net getName]
        set step [expr {(abs($dx) + abs($dy)) / double($parts)}]
        # New buffers go in from the load back to the driver, each one taking
        # the load of the net as it stands; insert_buffer appends a number to
        # the name it is given, so each new buffer is found as its load's driver.
        set load_term $load
        set placed 0
        # The route's corner is taken where no repeater falls on a macro or a
        # partition: horizontal leg first from the driver, else vertical first.
        set points {}
        foreach order {horizontal vertical} {
            set points {}
            for {set k [expr {$parts - 1}]} {$k >= 1} {incr k -1} {
                lappend points [route_point $x0 $y0 $x1 $y1 [expr {$k * $step}] $order]
            }
            if {![llength [lsearch -all -inline -not -exact [lmap point $points {on_block {*}$point}] 0]]} break
        }
        foreach point $points {
            lassign $point x y
            if {[on_block $x $y]} {
                puts [format "eco: %s, no repeater place off the blocks at %.1f %.1f um" $name \
                    [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
                break
            }
            if {[is_bterm $load_term]} {
                set load_pins [get_ports [$load_term getName]]
            } else {
                set load_pins [get_pins [term_name $load_term]]
            }
            insert_buffer -buffer_cell $cell -load_pins $load_pins \
                -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
                -buffer_name port_repeater -net_name port_repeater_net
            set buffer [net_driver [$load_term getNet]]
            if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
                error "eco: no repeater found on the load [term_name $load_term]"
            }
            set load_term [$buffer findITerm A]
            incr placed
        }
        incr added $placed
        puts [format "eco: %s, %.0f um from %s to %s, %d repeaters" $name $length [term_name $driver] \
            [term_name $load] $placed]
    }
    return $added
}

# the point at distance along from (x0, y0) on the route to (x1, y1) whose
# first leg is horizontal or vertical
proc route_point {x0 y0 x1 y1 along order} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$order eq "horizontal"} {
        if {$along <= abs($dx)} { return [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0] }
        set rest [expr {$along - abs($dx)}]
        return [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
    }
    if {$along <= abs($dy)} { return [list $x0 [expr {$y0 + ($dy < 0 ? -$along : $along)}]] }
    set rest [expr {$along - abs($dy)}]
    return [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
}

# whether a point lies on a macro or partition, with a margin of 2 um
proc on_block {x y} {
    set block [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
            && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return 1 }
    }
    return 0
}

proc term_name {term} {
    if {[is_bterm $term]} { return [$term getName] }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc is_bterm {term} { string match *dbBTerm* $term }

# the instance that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
