# Finishing stage: route.odb to final.odb and final.def (change orders, fill, supplies), then timing on extracted parasitics.

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
load_built $out/route.odb

# change order helpers
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot $inst [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $snapshot
}

proc unchanged {snapshot inst} {
    expr {[dict exists $snapshot $inst]
          && [dict get $snapshot $inst] eq [list [$inst getLocation] [[$inst getMaster] getName]]}
}

# Cells that stand are locked, so that only new and resized ones move.
proc place_changed {snapshot} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![unchanged $snapshot $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Nets of new, moved or resized cells lose their wires, to be routed again.
# So do the nets of their neighbours in the row and the rows beside it: a
# new cell can cover the only access point of a neighbour's pin, which stops
# the router (DRT-1231).
proc unroute_changed {snapshot} {
    set block [ord::get_db_block]
    set reach [expr {[$block getDbUnitsPerMicron] / 2}]
    set changed {}
    foreach inst [$block getInsts] {
        if {![unchanged $snapshot $inst]} { lappend changed [$inst getBBox] }
    }
    set touched {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach other $changed {
            if {[$box xMax] + $reach < [$other xMin] || [$box xMin] - $reach > [$other xMax]} continue
            if {[$box yMax] + $reach < [$other yMin] || [$box yMin] - $reach > [$other yMax]} continue
            lappend touched $inst
            break
        }
    }
    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict size $nets]
}

# The detailed router can stop with DRT-1231 (a pin without an access
# point) on a net that it ripped up near the new routes and that had kept
# its wires, as the sign-off tool's notes on ECOs describe. The nets of
# the cells around that pin then lose their wires, and the route runs again.
proc route_with_retries {drc} {
    set block [ord::get_db_block]
    set reach [expr {[$block getDbUnitsPerMicron] / 2}]
    for {set try 1} {$try <= 4} {incr try} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} return
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> name]} { error $message }
        # the router prints the database's name, escapes and all
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $cell]] }
        if {$inst eq "NULL"} { error "eco: DRT-1231 on $name, whose cell is not found" }
        set box [$inst getBBox]
        set nets {}
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} continue
            set obox [$other getBBox]
            if {[$obox xMax] + $reach < [$box xMin] || [$obox xMin] - $reach > [$box xMax]} continue
            if {[$obox yMax] + $reach < [$box yMin] || [$obox yMin] - $reach > [$box yMax]} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
            }
        }
        foreach net [dict keys $nets] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: detailed route stopped with DRT-1231 on $name (try $try); [dict size $nets] nets around it lose their wires"
    }
    error "eco: detailed route still stops with DRT-1231 after four tries"
}

# the largest slew at a pin over the corners loaded (ps)
proc max_pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Split a net: the half of its loads furthest from its driver move behind
# a new buffer of the given cell at their centroid. Returns the new buffer's
# name.
proc split_net {net cell} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    lassign [$driver getAvgXY] ok x0 y0
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
    }
    if {[llength $loads] < 4} { return "" }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $far {
        lassign $load distance x y iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$sx / [llength $far] / $unit}]
    set y [expr {$sy / [llength $far] / $unit}]
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
    insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
        -buffer_name slew_split -net_name slew_split_net
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
    }
    if {[llength $added] != 1} { error "eco: split of [$net getName] added [llength $added] cells" }
    puts [format "eco: %s split, %d of %d loads behind %s at (%.1f, %.1f)" [$net getName] \
        [llength $far] [llength $loads] [lindex $added 0] $x $y]
    return [lindex $added 0]
}

# engineering change orders
if {[file exists flow/$design/eco.tcl]} { source flow/$design/eco.tcl }

# fill
# Each Vt has its own implant, so each gets its own fillers.
set fill_cells {}
foreach vt $vts {
    foreach cell {FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt_suffix($vt) }
}
# Fill only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

report_cell_area final
write_db $out/final.odb
write_def $out/final.def

# Extraction comes after the database and DEF are written, as it drops the
# router's patches. A single extraction in a session with two corners
# annotates only one of them, so the SPEF is read back for each.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }
report_clock_skew -digits 1
report_timing_now final
