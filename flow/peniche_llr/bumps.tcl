# Supply bump positions of peniche_llr, as the sign-off's power sources, from the floorplan's M9 straps.

source flow/scripts/common.tcl
read_physical
read_db $out/floorplan.odb

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
lassign [core_box_um] x0 y0 x1 y1

# M9 straps of each rail
proc straps {net_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::top_supply_layer} continue
            lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2 / $::unit}] \
                [expr {[$wire yMin] / $::unit}] [expr {[$wire yMax] / $::unit}]]
        }
    }
    return [lsort -real -index 0 $found]
}

# VDD bumps stand on every VDD strap at the bump pitch, VSS bumps half a pitch
# higher on the VSS straps between them. Each pad feeds its strap at points
# 2.5 um apart along the pad.
set file [open $out/bumps.toml w]
puts $file "# peniche_llr supply bumps for \[power\]: layer, x and y in um, on the $top_supply_layer straps under each pad"
puts $file "# Written by flow/peniche_llr/bumps.tcl from floorplan.odb"
foreach net {VDD VSS} row_offset [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
    set list [straps $net]
    if {![llength $list]} { error "no $top_supply_layer straps on $net" }
    set points {}
    set bumps 0
    foreach strap $list {
        lassign $strap x bottom top
        for {set y [expr {$y0 + $row_offset}]} {$y + $bump_pad / 2 <= $top} {set y [expr {$y + $bump_pitch}]} {
            for {set step [expr {-$bump_pad / 2}]} {$step <= $bump_pad / 2 + 1e-9} {set step [expr {$step + 2.5}]} {
                set point_y [expr {$y + $step}]
                if {$point_y < $bottom || $point_y > $top} { error "bump point $x $point_y is off its $net strap" }
                lappend points [format {["%s", %.3f, %.3f]} $top_supply_layer $x $point_y]
            }
            incr bumps
        }
    }
    puts $file "sources.$net = \[[join $points {, }]\]"
    puts "bumps: $net [llength $list] straps, $bumps bumps, [llength $points] source points"
}
close $file
