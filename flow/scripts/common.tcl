# Shared by the OpenROAD stages: libraries, constraints, reports.
# Environment: DESIGN, BUILD_DIR, NUM_THREADS, FLOW_HOME.

source flow/scripts/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

proc read_physical {} {
    global tech_lef vts srams
    read_lef $tech_lef
    foreach vt $vts { read_lef [cell_lef $vt] }
    foreach sram $srams { read_lef [macro_lef $sram] }
    if {[info exists ::block_lefs]} {
        foreach lef $::block_lefs { read_lef $lef }
    }
}

# Slow and fast corners. The RVT buffers are read only because the SDC
# drives the ports with BUFx2_ASAP7_75t_R; they are never placed.
proc read_timing {{corners {SS FF}}} {
    global vts srams lib_dir platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set libs {}
        foreach vt $vts { lappend libs {*}[cell_libs $vt $corner] }
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        foreach sram $srams { lappend libs [macro_lib $sram] }
        if {[info exists ::block_libs]} { lappend libs [dict get $::block_libs $corner] }
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
}

proc apply_dont_use {} {
    global dont_use
    set_dont_use [concat $dont_use *_ASAP7_75t_R]
}

# An SDC name that matches nothing stops the stage.
proc read_constraints {sdc} {
    set ::unmatched {}
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id msg} {
        lappend ::unmatched "STA-$id $msg"
        ::sta::sta_warn_plain $id $msg
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} { error "reading $sdc: $message" }
    if {[llength $::unmatched]} {
        error "reading $sdc: [llength $::unmatched] warnings, first: [lindex $::unmatched 0]"
    }
}

proc set_parasitic_estimates {} {
    source $::platform_dir/setRC.tcl
    if {[info exists ::signal_wire_layers]} { set_wire_rc -signal -layers $::signal_wire_layers }
    set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock M4-$::max_route_layer
}

proc load_stage {db} {
    read_physical
    read_db $db
    read_timing
    apply_dont_use
    read_constraints $::sdc_func
    set_parasitic_estimates
}

# Standard-cell area, split into logic, flops, taps; macros apart
proc cell_areas {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    array set area {logic 0.0 flops 0.0 taps 0.0 macros 0.0}
    array set count {logic 0 flops 0 taps 0 macros 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set a [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[string match TAPCELL* [$master getName]]} {
            set kind taps
        } elseif {[$master isSequential] || [string match SDF* [$master getName]]} {
            set kind flops
        } else {
            set kind logic
        }
        set area($kind) [expr {$area($kind) + $a}]
        incr count($kind)
    }
    return [list [array get area] [array get count]]
}

proc core_box_um {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
                 [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
}

proc utilization {} {
    lassign [cell_areas] areas counts
    array set area $areas
    lassign [core_box_um] x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $area(macros)}]
    return [expr {($area(logic) + $area(flops) + $area(taps)) / $free}]
}

proc report_stage {name} {
    global out
    lassign [cell_areas] areas counts
    array set area $areas
    array set count $counts
    set file [open $out/$name.summary.txt w]
    foreach kind {logic flops taps macros} {
        puts $file [format "%-8s %7d cells %10.1f um2" $kind $count($kind) $area($kind)]
    }
    lassign [core_box_um] x0 y0 x1 y1
    puts $file [format "core     %.3f x %.3f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    puts $file [format "utilization %.1f%%" [expr {100 * [utilization]}]]
    close $file
    puts [exec cat $out/$name.summary.txt]
}

proc report_timing_summary {name} {
    global out
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
    set file [open $out/$name.timing.txt w]
    puts $file "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    puts $file "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    puts $file "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    close $file
    puts [exec cat $out/$name.timing.txt]
}

# floorplan helpers
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($unit)}] [expr {[$master getHeight] / double($unit)}]]
}
proc master_area {name} {
    lassign [master_size $name] width height
    return [expr {$width * $height}]
}

# macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc plane_index {inst} {
    if {![regexp {plane[^0-9]*([0-9]+)} [$inst getName] -> index]} {
        error "no plane number in [$inst getName]"
    }
    return $index
}

proc ordered_pins {bases} {
    set pins {}
    foreach base $bases {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $base} {
                lappend bits [list -1 $bterm]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
                lappend bits [list $bit $bterm]
            }
        }
        if {![llength $bits]} { error "no port $base" }
        foreach pair [lsort -integer -index 0 $bits] { lappend pins [lindex $pair 1] }
    }
    return $pins
}


# Boxes of the die, cells, macros, halos and pins, for the stage's picture
proc write_boxes {file_name} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set file [open $file_name w]
    set die [$block getDieArea]
    puts $file "die [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]"
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        set box [$inst getBBox]
        set kind [expr {[$master isBlock] ? "macro" : [$master isSequential] ? "flop" : "cell"}]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$kind eq "macro" && [$inst getHalo] ne "NULL"} {
            set halo [$inst getHalo]
            puts $file "halo [expr {([$box xMin] - [$halo xMin]) / $unit}] [expr {([$box yMin] - [$halo yMin]) / $unit}] [expr {([$box xMax] + [$halo xMax]) / $unit}] [expr {([$box yMax] + [$halo yMax]) / $unit}]"
        }
        puts $file "$kind [lmap edge $edges { expr {$edge / $unit} }]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $file "pin [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / $unit} }]"
            }
        }
    }
    close $file
}
