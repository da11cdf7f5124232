# Clock tree stage: place.odb to cts.odb (tree, SRAM clocks, timing repair).

source flow/scripts/common.tcl
load_stage $out/place.odb
source flow/$design/clock.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins off the tree
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Ungated tree below a net: {net {register pins}} for every net reached
# through buffers and inverters, stopping at clock gates and registers
proc tree_below {net} {
    set found {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} { incr registers; continue }
        if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set below [tree_below [$output getNet]]
            set found [dict merge $found $below]
            incr registers [dict get $below [$output getNet]]
        }
    }
    dict set found $net $registers
    return $found
}

proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
        }
    }
    return NULL
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_buffer {master name input output x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Top of the register tree: the deepest net above every ungated register
set root_net [[$block findBTerm $clock_port] getNet]
set counts [tree_below $root_net]
set all [dict get $counts $root_net]
set top $root_net
while 1 {
    set next ""
    foreach iterm [$top getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [dict exists $counts [$output getNet]]
                && [dict get $counts [$output getNet]] == $all} { set next [$output getNet] }
        }
    }
    if {$next eq ""} break
    set top $next
}
set feed $top
for {set level 0} {$level < $sram_clock_feed_levels} {incr level} {
    set above [driver_input $feed]
    if {$above eq "NULL"} break
    set feed $above
}
puts "cts: register tree top [$top getName], SRAM branch fed from [$feed getName]"

# SRAM branch: a root buffer at the pins' centroid, a buffer at each pin
set sum_x 0
set sum_y 0
foreach pair $sram_clocks {
    lassign [iterm_center [lindex $pair 0]] x y
    incr sum_x $x
    incr sum_y $y
}
set branch_net [odb::dbNet_create $block sram_clock]
$branch_net setSigType CLOCK
place_buffer $sram_clock_root_buffer sram_clock_root $feed $branch_net \
    [expr {$sum_x / [llength $sram_clocks]}] [expr {$sum_y / [llength $sram_clocks]}]
set index 0
foreach pair $sram_clocks {
    lassign $pair iterm
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $iterm connect $net
    # Buffers stand just outside the halo, level with the pin.
    lassign [iterm_center $iterm] x y
    set box [[$iterm getInst] getBBox]
    set halo [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
    set x [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $halo - 500 : [$box xMax] + $halo}]
    place_buffer $sram_clock_buffer sram_clock_buffer_$index $branch_net $net $x $y
    incr index
}
detailed_placement

# Port budgets now follow the tree, so the SDC is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_func
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out/cts.latency.rpt
report_timing_summary cts_before_repair

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

report_clock_skew -digits 1
report_stage cts
report_timing_summary cts
write_db $out/cts.odb
