# peniche_llr floorplan: four partitions in a row over the south strip, RS engine in the north strip.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# macros
set partitions [macros_of $partition]
if {[llength $partitions] != 4} { error "expected 4 partitions, found [llength $partitions]" }
set banks {}
foreach inst [macros_of $rs_sram] {
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_(p|q)_bank} [$inst getName] -> bank side]} {
        error "no bank in [$inst getName]"
    }
    dict set banks $bank $side $inst
}
if {[dict size $banks] != 4 || [llength [macros_of $rs_sram]] != 8} {
    error "expected 4 banks of two SRAMs, found [llength [macros_of $rs_sram]] SRAMs"
}
lassign [master_size $partition] part_w part_h
lassign [master_size $rs_sram] sram_w sram_h

# Bus wires run on the horizontal M4 and M6 and the vertical M5 and M7.
proc tracks_per_um {layers} {
    set sum 0.0
    foreach layer $layers {
        set sum [expr {$sum + $::unit / double([[[ord::get_db_tech] findLayer $layer] getPitch])}]
    }
    return [expr {$::track_use * $sum}]
}
set horizontal_tracks [tracks_per_um {M4 M6}]
set vertical_tracks [tracks_per_um {M5 M7}]

# East channel: the RS stripe and rebuild buses run north in it.
set rs_pins [lsearch -all -inline -regexp $south_pins {^r[sb]_}]
set rs_bits [llength [ordered_pins $rs_pins]]
set east_channel [snap_up [expr {$macro_halo + $rs_bits / $vertical_tracks}] $site_width]

# Partition origins lie on the M5 track grid as well as the site grid, so
# that their M5 pins are on the top's tracks. Off track by half a pitch,
# cfg_ack had no access point (DRT-0073).
set gap [snap_up $partition_gap $site_width]
set x0 $die_margin
set partition_grid [expr {8 * $site_width}]
set part_x {}
foreach index {0 1 2 3} {
    set x [expr {$index == 0 ? $x0 : [lindex $part_x end] + $part_w + $gap}]
    lappend part_x [snap_up $x $partition_grid]
}
set core_w [snap_up [expr {[lindex $part_x end] + $part_w + $east_channel - $x0}] $site_width]
set x1 [expr {$x0 + $core_w}]
set rs_x [expr {$x1 - $east_channel / 2}]

# south pin plan, spread over the edge on the vertical layer's tracks
set track 0.048
set track_offset 0.012
set south [ordered_pins $south_pins]
if {[llength $south] != $south_pin_count} {
    error "[llength $south] south pins, [expr {$south_pin_count}] planned"
}
set first [expr {$x0 + $pin_edge_clearance}]
set south_pitch [expr {($core_w - 2 * $pin_edge_clearance) / ([llength $south] - 1)}]
set south_x {}
foreach bterm $south {
    lappend south_x [expr {$track_offset + [snap [expr {$first - $track_offset}] $track]}]
    set first [expr {$first + $south_pitch}]
}

# Widest cut of the south strip: each bus bit runs from its port to its
# partition pin, the RS buses to the east channel.
set part_pin_x {}
foreach mterm [[[ord::get_db] findMaster $partition] getMTerms] {
    set box [$mterm getBBox]
    dict set part_pin_x [$mterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
}
set events {}
foreach bterm $south x $south_x {
    if {[regexp {^(seq|llr|fb)(\d)_(.*)$} [$bterm getName] -> interface channel rest]} {
        set end [expr {[lindex $part_x $channel] + [dict get $part_pin_x ${interface}_$rest]}]
    } else {
        set end $rs_x
    }
    lappend events [list [expr {min($x, $end)}] 1] [list [expr {max($x, $end)}] -1]
}
set crossing 0
set widest 0
set widest_x 0
foreach event [lsort -real -index 0 $events] {
    incr crossing [lindex $event 1]
    if {$crossing > $widest} { set widest $crossing; set widest_x [lindex $event 0] }
}
set channel_cuts {}
foreach index {1 2 3} {
    set cut_x [expr {[lindex $part_x $index] - $gap / 2}]
    set count 0
    foreach {start stop} [lmap event $events { lindex $event 0 }] {
        if {$start < $cut_x && $stop > $cut_x} { incr count }
    }
    lappend channel_cuts "P[expr {$index - 1}]/P$index $count"
}
set south_strip [snap_up [expr {$macro_halo + $widest / $horizontal_tracks}] $row_height]

# North strip: SRAM row flush with the core's north edge, logic band below it.
# The band carries the eight read-data buses and the two contribution buses
# between the banks and the rebuild logic, half of them past any one point.
set rs_bus_bits 0
foreach mterm [[[ord::get_db] findMaster $rs_sram] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} { incr rs_bus_bits 8 }
    if {[string match wd_in* [$mterm getName]]} { incr rs_bus_bits 2 }
}
set north_band [expr {$rs_bus_bits / 2.0 / $horizontal_tracks}]
set north_strip [snap_up [expr {$macro_halo + $north_band + $macro_halo + $sram_h}] $row_height]

set core_h [expr {$south_strip + $part_h + $north_strip}]
set y0 $die_margin
set y1 [expr {$y0 + $core_h}]
set die_w [expr {$core_w + 2 * $die_margin}]
set die_h [expr {$core_h + 2 * $die_margin}]

puts [format "floorplan: east channel %.3f um for %d RS bits, partition gap %.3f um" $east_channel $rs_bits $gap]
puts [format "floorplan: widest south cut %d bits at x %.1f um (%s), %.1f tracks/um used" \
    $widest $widest_x [join $channel_cuts ", "] $horizontal_tracks]
puts [format "floorplan: south strip %.3f um, north strip %.3f um (band %.1f um for %d RS bus bits)" \
    $south_strip $north_strip $north_band $rs_bus_bits]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
    $core_w $core_h $die_w $die_h [expr {$die_w / $die_h}]]

# outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# Origins snap down to the site and row grid; each macro gets a halo and a
# placement blockage over it. The supply straps stop short of the halo, so
# the rows within supply_clearance of it above and below have no vias to
# their rails (26 mV of VSS drop on the repeaters there), and the blockage
# covers them too.
proc put {inst x y orientation {on_m4_grid 0}} {
    set x [expr {$::x0 + [snap_down [expr {$x - $::x0}] $::site_width]}]
    set y [expr {$::y0 + [snap_down [expr {$y - $::y0}] $::row_height]}]
    # An SRAM's M4 pins sit on the M4 tracks only when its origin's y is a
    # multiple of the pitch, so it moves down a row at a time until it is.
    set rows 0
    while {$on_m4_grid && abs($y / 0.048 - round($y / 0.048)) > 1e-6} {
        set y [expr {$y - $::row_height}]
        if {[incr rows] > 8} { error "no row puts [$inst getName] on the M4 track grid" }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set halo [expr {round($::macro_halo * $::unit)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    set clearance [expr {$halo + round($::supply_clearance * $::unit)}]
    # The blockage ends on row edges: ended inside a row, it left the rest of
    # that row to the placer, whose cells there had no tap.
    set row [expr {round($::row_height * $::unit)}]
    set origin [expr {round($::y0 * $::unit)}]
    set bottom [expr {$origin + (([$box yMin] - $clearance - $origin) / $row) * $row}]
    set top [expr {$origin + (([$box yMax] + $clearance - $origin + $row - 1) / $row) * $row}]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] $bottom [expr {[$box xMax] + $halo}] $top
}

# Rows under the blockages are cut, so that no tap, filler or well stands in
# a row that its rails cannot feed. The tap cells then end each remaining
# piece, as at the macros' halos.
proc cut_rows_under_blockages {} {
    set block [ord::get_db_block]
    set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set cut 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set blocked {}
        foreach box $boxes {
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
            lappend blocked [list [$box xMin] [$box xMax]]
        }
        if {![llength $blocked]} continue
        set site [$row getSite]
        set site_w [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        lassign [$row getOrigin] row_x row_y
        set row_end [$row_box xMax]
        odb::dbRow_destroy $row
        incr cut
        set start $row_x
        set piece 0
        foreach span [concat [lsort -integer -index 0 $blocked] [list [list $row_end $row_end]]] {
            lassign $span from to
            # whole sites, clear of the blockage
            set sites [expr {($from - $start) / $site_w}]
            if {$sites >= 4} {
                odb::dbRow_create $block ${name}_$piece $site $start $row_y $orient $direction $sites $site_w
                incr piece
            }
            set next [expr {$row_x + (($to - $row_x + $site_w - 1) / $site_w) * $site_w}]
            if {$next > $start} { set start $next }
        }
    }
    puts "floorplan: $cut rows cut under macro blockages"
}

# partitions, bus pins south
foreach inst $partitions x $part_x {
    put $inst $x [expr {$y0 + $south_strip}] R0
}

# RS banks as facing pairs, P mirrored west of its Q, the cluster ending
# over the east edge of the last partition
set pair_w [expr {2 * $sram_w + 2 * $macro_halo + $rs_pin_channel}]
set cluster_w [expr {4 * $pair_w + 3 * 2 * $macro_halo}]
set pair_x [expr {[lindex $part_x 3] + $part_w - $cluster_w}]
foreach bank {0 1 2 3} {
    put [dict get $banks $bank p] $pair_x [expr {$y1 - $sram_h}] MY 1
    put [dict get $banks $bank q] [expr {$pair_x + $pair_w - $sram_w}] [expr {$y1 - $sram_h}] R0 1
    set pair_x [expr {$pair_x + $pair_w + 2 * $macro_halo}]
}

cut_rows_under_blockages

# pins
proc place_row {pins xs y} {
    foreach bterm $pins x $xs {
        place_pin -pin_name [$bterm getName] -layer $::pin_layer_vertical -location [list $x $y] \
            -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
    }
}
place_row $south $south_x 0

set north [ordered_pins $north_pins]
set first [expr {$die_w / 2 - $north_pin_pitch * ([llength $north] - 1) / 2}]
set north_x {}
foreach bterm $north {
    lappend north_x [expr {$track_offset + [snap [expr {$first - $track_offset}] $track]}]
    set first [expr {$first + $north_pin_pitch}]
}
place_row $north $north_x $die_h

set signal_ports 0
foreach bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports } }
if {[llength $south] + [llength $north] != $signal_ports} {
    error "[expr {$signal_ports - [llength $south] - [llength $north]}] ports have no edge"
}
