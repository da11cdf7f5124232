# Shared by the stages after the clock tree

# Port budgets follow the built tree, so the SDC must see it on every read.
proc load_built {db} {
    set ::clock_tree_built 1
    load_stage $db
    uplevel #0 [list source flow/$::design/clock.tcl]
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Timing on the parasitics that the caller has set
proc report_timing_now {name} {
    global out
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $out/$name.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/$name.hold.rpt
    set file [open $out/$name.timing.txt w]
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $file [format "%s %-5s wns %7s ps  tns %9s ps" $corner $check \
                [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
                [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
        }
    }
    puts $file "setup violations [sta::endpoint_violation_count max]"
    puts $file "hold violations [sta::endpoint_violation_count min]"
    close $file
    puts [exec cat $out/$name.timing.txt]
}

# Standard cells, taps included, fill and decap left out, over the core less macros
proc report_cell_area {name} {
    global out
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    array set area {cells 0.0 fill 0.0 macros 0.0}
    array set count {cells 0 fill 0 macros 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "macros" : [regexp {^(FILLER|DECAP)} [$master getName]] ? "fill" : "cells"}]
        set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $unit / $unit}]
        incr count($kind)
    }
    lassign [core_box_um] x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $area(macros)}]
    set file [open $out/$name.area.txt w]
    foreach kind {cells fill macros} {
        puts $file [format "%-7s %7d %10.1f um2" $kind $count($kind) $area($kind)]
    }
    puts $file [format "utilization %.1f%% of %.1f um2" [expr {100 * $area(cells) / $free}] $free]
    close $file
    puts [exec cat $out/$name.area.txt]
}
