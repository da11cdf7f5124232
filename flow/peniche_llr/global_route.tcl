# peniche_llr global route stage: cts.odb to global_route.odb.

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
load_built $out/cts.odb

# Each layer keeps a quarter of its tracks for the detailed router. M2 and M3
# keep more, since the global router otherwise took the long bus wires of the
# south strip onto M2 for up to 124 um a segment (240 ps at SS), and M2 and
# M3 are left to pin access and short hops.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_global_routing_layer_adjustment M2 0.7
set_global_routing_layer_adjustment M3 0.5

pin_access
global_route -congestion_report_file $out/global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_now global_route_before_repair

# electrical repair
# The SDC holds scan_en at 0, which repair_design takes for a constant. Its
# branches to the RS clock gates' test enables reached 520 ps of slew in
# sign-off, so the hold is lifted while the design is repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/global_route.congestion_design.rpt

# timing repair
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/global_route.congestion_timing.rpt
check_placement -verbose
global_connect

# partition trunk on M6
# The global router took the trunk's east branch onto M4 along u_part2's
# north edge, where the detailed router jogged down to M2 every 4.3 um: 3.1
# kohm from the root buffer against 1.7 kohm on the west branch's M6, so
# u_part2 and u_part3 were clocked 12 ps after u_part0 and u_part1 at SS and
# 11 ps at FF. A wire's delay is nearly the same at every corner, so no cell
# swap could balance both corners. Each trunk net's global route is replaced
# by drops on M5 from its pins to one M6 row above the trunk, the root's row
# below the branches' row, and the same guides are written for the detailed
# router.
set gcell_grid [[ord::get_db_block] getGCellGrid]
set gcell_xs [$gcell_grid getGridX]
set gcell_ys [$gcell_grid getGridY]
set gcell_size [expr {[lindex $gcell_ys 1] - [lindex $gcell_ys 0]}]
set half_gcell [expr {$gcell_size / 2}]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc gcell_centre {value} {
    set offset [expr {$::half_gcell + [lindex $::gcell_ys 0] % $::gcell_size}]
    return [expr {($value - $offset + $::half_gcell) / $::gcell_size * $::gcell_size + $offset}]
}

# segments {x1 y1 layer1 x2 y2 layer2}: a wire on one layer, or a via
# between two. The pins stand in the gcells where the router's own route
# reaches M1.
proc trunk_segments {pins row} {
    set segments {}
    set stack {M1 M2 M3 M4 M5}
    foreach pin $pins {
        lassign $pin x y
        foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
            lappend segments [list $x $y $lower $x $y $upper]
        }
        if {$y != $row} { lappend segments [list $x [expr {min($y, $row)}] M5 $x [expr {max($y, $row)}] M5] }
        lappend segments [list $x $row M5 $x $row $::trunk_route_layer]
    }
    set xs [lsort -integer [lmap pin $pins { lindex $pin 0 }]]
    lappend segments [list [lindex $xs 0] $row $::trunk_route_layer [lindex $xs end] $row $::trunk_route_layer]
    return $segments
}

proc route_trunk {names} {
    set block [ord::get_db_block]
    set file $::out/global_route.segments
    if {![grt::have_routes]} { error "route_trunk: no global routes" }
    grt::write_segments $file
    set source [open $file]
    set lines [split [read $source] \n]
    close $source

    # pin gcells of each trunk net in the router's routes: its M1 to M2
    # vias, which the router writes in either order
    set pins [dict create]
    set name ""
    foreach line $lines {
        if {$line in $names} {
            set name $line
            dict set pins $name {}
        } elseif {$line eq ")"} {
            set name ""
        } elseif {$name ne "" && ([regexp {^(\d+) (\d+) M1 \1 \2 M2$} $line -> x y]
                                  || [regexp {^(\d+) (\d+) M2 \1 \2 M1$} $line -> x y])} {
            dict set pins $name [lsort -unique [concat [dict get $pins $name] [list [list $x $y]]]]
        }
    }
    set rows {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![dict exists $pins $name]} { error "route_trunk: no global route of $name" }
        if {[llength [dict get $pins $name]] != [$net getITermCount]} {
            error "route_trunk: [llength [dict get $pins $name]] pin gcells of $name for [$net getITermCount] pins"
        }
        foreach pin [dict get $pins $name] { lappend rows [lindex $pin 1] }
    }
    set root_row [gcell_centre [expr {[tcl::mathfunc::max {*}$rows] + round($::trunk_route_rise * $::unit)}]]
    set branch_row [expr {$root_row + 2 * $::gcell_size}]

    set routes [dict create]
    foreach name $names {
        set net [$block findNet $name]
        set row [expr {[string match *_root $name] ? $root_row : $branch_row}]
        set segments [trunk_segments [dict get $pins $name] $row]
        dict set routes $name $segments
        $net clearGuides
        foreach segment $segments {
            lassign $segment x1 y1 layer1 x2 y2 layer2
            set box [odb::Rect]
            $box init [expr {min($x1, $x2) - $::half_gcell}] [expr {min($y1, $y2) - $::half_gcell}] \
                [expr {max($x1, $x2) + $::half_gcell}] [expr {max($y1, $y2) + $::half_gcell}]
            set guide [odb::dbGuide_create $net [$::tech findLayer $layer1] [$::tech findLayer $layer2] $box 0]
            if {$layer1 eq "M1"} { $guide setIsConnectedToTerm 1 }
        }
        puts "global_route: $name on $::trunk_route_layer at y [format %.3f [expr {double($row) / $::unit}]] um, [llength [dict get $pins $name]] pins"
    }

    set result [open $file w]
    set skip 0
    foreach line $lines {
        if {$skip} {
            if {$line eq ")"} { set skip 0 }
            continue
        }
        puts $result $line
        if {[dict exists $routes $line]} {
            puts $result "("
            foreach segment [dict get $routes $line] { puts $result [join $segment] }
            puts $result ")"
            set skip 1
        }
    }
    close $result
    grt::read_segments $file
}
route_trunk {partition_trunk_root partition_trunk_west partition_trunk_east}

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage global_route
report_cell_area global_route
report_timing_now global_route
write_db $out/global_route.odb
