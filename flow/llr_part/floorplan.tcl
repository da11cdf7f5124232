# llr_part floorplan: the frozen outline, macros by the data flow, pins by interface.

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

set planes {}
foreach inst [macros_of $plane_sram] { dict set planes [plane_index $inst] $inst }
set counts [macros_of $count_sram]
set tables [macros_of $table_sram]
if {[dict size $planes] != 7 || [llength $counts] != 1 || [llength $tables] != 1} {
    error "expected 7 planes, 1 count and 1 table SRAM, found [dict size $planes], [llength $counts], [llength $tables]"
}
set count [lindex $counts 0]
set table [lindex $tables 0]

lassign [master_size $plane_sram] plane_w plane_h
lassign [master_size $count_sram] count_w count_h
lassign [master_size $table_sram] table_w table_h

# final standard-cell area
lassign [cell_areas] areas
array set area $areas
set sram_inputs 0
foreach inst [concat [dict values $planes] $count $table] {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
            incr sram_inputs
        }
    }
}
set hold_area [expr {$sram_inputs * $hold_buffers_per_sram_input * [master_area $hold_buffer_cell]}]
set repair_area [expr {$repair_growth * ($area(logic) + $area(flops))}]
set cell_area [expr {$area(logic) + $area(flops) + $repair_area + $hold_area}]
set macro_area [expr {7 * $plane_w * $plane_h + $count_w * $count_h + $table_w * $table_h}]

# Height: three planes stacked on the row grid, plus the clearance under them.
# The pitch is a whole number of 2.16 um steps (eight rows, 45 M4 tracks), so
# every plane of a column lands on the M4 track grid once the top one does.
set stack_pitch [snap_up [expr {$plane_h + 0.001}] [expr {8 * $row_height}]]
set core_h [snap_up [expr {3 * $stack_pitch + $column_clearance}] $row_height]

# Width: the outline is frozen (frozen_core_width). The width that the area
# at the target utilization would give, taps included (a tap every 25 um of
# each row plus two end caps for each of about three row segments), is
# reported beside it.
set tap_area [master_area $tap_cell]
set area_w 100.0
foreach pass {1 2 3} {
    set taps [expr {($core_h / $row_height) * ($area_w / 25.0 + 6) * $tap_area}]
    set free [expr {($cell_area + $taps) / $target_utilization}]
    set area_w [expr {($free + $macro_area) / $core_h}]
}
set channel [expr {$macro_halo + $pin_channel + $macro_halo}]
set min_w [expr {max(2 * ($plane_w + $channel) + $plane_w + $table_w + $channel + $min_logic_width,
                      $plane_w + $channel + $min_logic_width + $channel + $count_w + $channel + $plane_w)}]
if {$frozen_core_width < $min_w} {
    error "floorplan: the frozen core width of $frozen_core_width um is below the macros' $min_w um"
}
set core_w $frozen_core_width
set taps [expr {($core_h / $row_height) * ($core_w / 25.0 + 6) * $tap_area}]
puts [format "floorplan: the area at %.0f%% gives a core %.3f um wide; the frozen outline's is %.3f um" \
    [expr {100 * $target_utilization}] $area_w $core_w]

puts [format "floorplan: cells %.0f um2 (logic %.0f, flops %.0f, repair %.0f, hold %.0f for %d SRAM inputs), taps %.0f um2" \
    $cell_area $area(logic) $area(flops) $repair_area $hold_area $sram_inputs $taps]
puts [format "floorplan: macros %.0f um2, core %.3f x %.3f um, planned utilization %.1f%%" \
    $macro_area $core_w $core_h [expr {100 * ($cell_area + $taps) / ($core_w * $core_h - $macro_area)}]]

# outline
set x0 $die_margin
set y0 $die_margin
set x1 [expr {$x0 + $core_w}]
set y1 [expr {$y0 + $core_h}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $die_margin}] [expr {$y1 + $die_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Origins snap down to the site and row grid, which keeps flush macros inside.
# The SRAM pins sit on the M4 track grid only when the origin's y is a
# multiple of the M4 pitch, so the origin moves down a row at a time until it is.
proc put {inst x y orientation} {
    set x [expr {$::x0 + [snap_down [expr {$x - $::x0}] $::site_width]}]
    set y [expr {$::y0 + [snap_down [expr {$y - $::y0}] $::row_height]}]
    set m4_pitch 0.048
    set rows 0
    while {abs($y / $m4_pitch - round($y / $m4_pitch)) > 1e-6} {
        set y [expr {$y - $::row_height}]
        if {[incr rows] > 8} { error "no row puts [$inst getName] on the M4 track grid" }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    # halo, kept clear of standard cells by a placement blockage too
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $unit)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# plane columns, flush with the core's west, east and north edges
foreach index $west_planes row {0 1 2} {
    put [dict get $planes $index] $x0 [expr {$y1 - ($row + 1) * $stack_pitch}] $west_orientation
}
foreach index $east_planes row {0 1 2} {
    put [dict get $planes $index] [expr {$x1 - $plane_w}] [expr {$y1 - ($row + 1) * $stack_pitch}] $east_orientation
}

# Plane 6 stands in the spine's south-west behind the west column's pin
# channel, its own pins facing the lanes.
set spine_x0 [expr {$x0 + [snap_up [expr {$plane_w + $channel}] $site_width]}]
set spine_x1 [expr {$x1 - $plane_w - $channel}]
put [dict get $planes $spine_plane] $spine_x0 [expr {$y0 + $south_strip}] $spine_plane_orientation

# The count SRAM stands flush in the spine's north-east, pins facing
# count_store and recal. The table SRAM stands below it, pins facing the lanes.
set count_y [expr {$y1 - $count_h}]
put $count [expr {$spine_x1 - $count_w}] $count_y $count_orientation
put $table [expr {$spine_x1 - $table_w}] [expr {$count_y - 2 * $macro_halo - $table_h}] $table_orientation

# pins
# Pins go on the vertical layer's tracks, spread evenly along the edge.
set track 0.048
set track_offset 0.012
proc place_row {pins x_first pitch y} {
    foreach bterm $pins {
        set x [expr {$::track_offset + [snap [expr {$x_first - $::track_offset}] $::track]}]
        place_pin -pin_name [$bterm getName] -layer $::pin_layer_vertical -location [list $x $y] \
            -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
        set x_first [expr {$x_first + $pitch}]
    }
}

set south [ordered_pins $south_pins]
set span [expr {$core_w - 4.0}]
set south_pitch [expr {floor($span / ([llength $south] - 1) / $track) * $track}]
if {$south_pitch < 2 * $track} { error "south edge too short for [llength $south] pins" }
set first [expr {($x0 + $x1) / 2 - $south_pitch * ([llength $south] - 1) / 2}]
place_row $south $first $south_pitch 0

set north [ordered_pins $north_pins]
set first [expr {($x0 + $x1) / 2 - $north_pin_pitch * ([llength $north] - 1) / 2}]
place_row $north $first $north_pin_pitch [expr {$y1 + $die_margin}]

set all_pins [llength [$block getBTerms]]
if {[llength $south] + [llength $north] != $all_pins} {
    error "[expr {$all_pins - [llength $south] - [llength $north]}] ports have no edge"
}
