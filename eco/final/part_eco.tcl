# Final partition: change orders in the slew and hold round of
# flow/llr_part/eco.tcl, sourced by it (eco/final/flow.patch) once the
# incremental global route has started, so that the nets joined here are
# routed again with the rest.
#
# In the run of b26e5f9 the routed final partition read +3.9 ps of setup at
# SS in the flow and -15.5 ps in sign-off (seq_valid to the clock gate
# u_seq_in.u_beat_gate.u_icg, through the three hold buffers that
# eco/final/input_hold.tcl had put on the port; llr_ready to key_word -3.9
# ps), and its cells took 57.32% of the free core against 57% at most.
# The port budgets count from the register nearest the mean clock arrival.
# Sign-off reads each corner in a session of its own and takes the register
# nearest that corner's mean; this session holds SS and FF, and the SDC's
# at_mean_arrival takes the register nearest both means, which stood apart
# from the SS choice. The port paths are first timed from sign-off's
# registers; then the hold buffers that the routed wires no longer need
# are removed, since they cost the port paths their setup and the core its
# area.

# The register that sign-off takes at a corner, and the distance (ps) from
# the one that this session's SDC counts from
proc signoff_reference {corner} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set mean [mean_clock_arrival clk $corner]
    set best ""
    set best_off 1e9
    dict for {pin corners} $latencies {
        set time [sta::time_sta_ui [dict get $corners $corner]]
        if {abs($time - $mean) < $best_off} {
            set best $pin
            set best_off [expr {abs($time - $mean)}]
        }
    }
    set chosen [array names ::clock_arrival::chosen clk,*]
    if {[llength $chosen] != 1} { error "part eco: [llength $chosen] port reference registers of clk" }
    set reference $::clock_arrival::chosen([lindex $chosen 0])
    set ref_time [sta::time_sta_ui [dict get $latencies $reference $corner]]
    set time [sta::time_sta_ui [dict get $latencies $best $corner]]
    puts [format "part eco: %s mean %.1f ps; sign-off's register %s at %.1f ps, this session's %s at %.1f ps" \
        $corner $mean [get_full_name $best] $time [get_full_name $reference] $ref_time]
    return [expr {$time - $ref_time}]
}

# The SDC is read again with every clk port delay moved by the distance at
# the corner that binds it: maximum delays by SS's, minimum delays by FF's;
# later for inputs, earlier for outputs.
proc shifted_port_delay {command args} {
    set clock ""
    set side ""
    set positions {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { incr index; set clock [lindex $args $index] }
            -reference_pin { incr index }
            -max { set side max }
            -min { set side min }
            default { if {![string match -* $word]} { lappend positions $index } }
        }
    }
    if {$clock eq "clk" && [llength $positions]} {
        if {$side eq ""} { error "part eco: $command without -max or -min: $args" }
        set shift [expr {$side eq "max" ? $::part_shift_SS : $::part_shift_FF}]
        if {$command eq "set_output_delay"} { set shift [expr {-$shift}] }
        set at [lindex $positions 0]
        set args [lreplace $args $at $at [expr {[lindex $args $at] + $shift}]]
    }
    ${command}_written {*}$args
}

# The SDC is read once as written, on the parasitics already read, so that
# at_mean_arrival takes its register on them (the stage's first read had
# none); the distances are measured from that register, and the SDC is read
# again with them. The SPEF is read after each read, since a load set by the
# SDC is timed wrongly until it is.
proc read_signoff_constraints {spef} {
    array unset ::clock_arrival::chosen
    read_constraints $::sdc_func
    foreach corner {SS FF} { read_spef -corner $corner $spef }
    set reference [array get ::clock_arrival::chosen clk,*]
    set ::part_shift_SS [signoff_reference SS]
    set ::part_shift_FF [signoff_reference FF]
    puts [format "part eco: port delays of clk moved by %.1f ps (maximum, SS) and %.1f ps (minimum, FF)" \
        $::part_shift_SS $::part_shift_FF]
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::${command}_written
        proc ::$command {args} "shifted_port_delay $command {*}\$args"
    }
    array unset ::clock_arrival::chosen
    set failed [catch {read_constraints $::sdc_func} message]
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        rename ::${command}_written ::$command
    }
    if {$failed} { error $message }
    foreach corner {SS FF} { read_spef -corner $corner $spef }
    if {[array get ::clock_arrival::chosen clk,*] ne $reference} {
        error "part eco: the SDC took another reference register on its second read"
    }
}

read_signoff_constraints $out/eco.spef
report_timing_now eco_signoff_ports

# hold buffers the routed wires no longer need
# Each hold buffer whose removal leaves every hold path through it at least
# part_eco_hold_margin at SS and at FF goes, by a database edit: its loads
# move to its input net. Each is read again after the ones before it, since
# buffers on one path share its slack. Buffers on paths under the setup
# margin are read first. The slack left is the path's slack less the
# buffer's own delay at that corner; the wires that it drove stay, and the
# route after this round draws the joined net again.
set part_eco_hold_margin 10.0
set part_eco_setup_guard 30.0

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

proc remove_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { return 0 }
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { set in [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$out getITerms] { if {[$iterm getInst] ne $inst} { lappend loads $iterm } }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    return 1
}

proc hold_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

# hold buffers on paths under the setup margin, in path order
proc setup_path_hold_buffers {margin} {
    set names {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[string match hold* $name] && $name ni $names} { lappend names $name }
        }
    }
    return $names
}

proc remove_spare_hold_buffers {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set first [setup_path_hold_buffers $::eco_setup_margin]
    puts "part eco: [llength $first] hold buffers on paths under the setup margin"
    set order $first
    foreach name [hold_buffers] { if {$name ni $first} { lappend order $name } }
    set removed 0
    set area 0.0
    set kept_setup {}
    foreach name $order {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} continue
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        # a quick bound first: the buffer's delay is not under 5 ps at FF
        if {[get_property $pin slack_min] < $::part_eco_hold_margin + 5.0} {
            if {$name in $first} { lappend kept_setup $name }
            continue
        }
        # A removed buffer's loads join its input net. Off the failing
        # paths, that load must not slow a net that a setup path under
        # part_eco_setup_guard runs through: in a trial on the routed final
        # partition of b26e5f9 it took llr_ready to u_keystream.stepped from
        # above the margin to -13.7 ps.
        if {$name ni $first} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]] \
                -filter "direction == output"]
            if {$driver ne "" && [get_property $driver slack_max] < $::part_eco_setup_guard} continue
        }
        set left [hold_left_without $cell]
        if {$left < $::part_eco_hold_margin} {
            if {$name in $first} { lappend kept_setup $name }
            continue
        }
        set master [[$block findInst $name] getMaster]
        if {[remove_buffer $name]} {
            incr removed
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        }
    }
    puts [format "part eco: %d of %d hold buffers removed, %.1f um2 of cells" $removed [llength $order] $area]
    foreach name $kept_setup { puts "part eco: $name stays on a path under the setup margin" }
    return $removed
}

# The count joins the round's own count of changed cells, so that a
# removal alone routes the partition again.
set part_eco_changed [remove_spare_hold_buffers]
report_timing_now eco_hold_buffers
# Vt swaps on the paths still under the setup margin, now timed from
# sign-off's registers, and the registers that end them take their SLVT
# twins, whose setup time is shorter (by about 7 ps at SS for SDFHx1)
proc swap_ends {margin} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [[$inst getMaster] isSequential]} { dict set ends [get_full_name $cell] 1 }
    }
    set swapped 0
    foreach name [dict keys $ends] { incr swapped [try_swap $name] }
    puts "part eco: $swapped of [dict size $ends] path end registers swapped to SLVT"
}

swap_setup $eco_setup_margin
swap_ends $eco_setup_margin
swap_report
report_timing_now eco_part_swaps

# After the round's route (called by flow/llr_part/eco.tcl through
# eco/final/flow.patch): every signal and clock net was routed again, which
# moved the clocks (the SS mean by about 20 ps in the run of b26e5f9), so the
# result is extracted again, timed from sign-off's registers, and the paths
# under the margin take Vt swaps and end-register twins, which move no wire.
proc part_eco_routed {} {
    global out eco_setup_margin
    write_db $out/eco_routed.odb
    read_routed_parasitics $out/eco_routed.odb $out/eco_routed.spef
    file delete $out/eco_routed.odb
    read_signoff_constraints $out/eco_routed.spef
    report_timing_now eco_routed
    set ::swap_hold_floor [expr {min($::hold_margin, [worst_hold])}]
    swap_setup $eco_setup_margin
    swap_ends $eco_setup_margin
    swap_report
    report_timing_now eco_routed_swaps
}
