# peniche_llr clock tree stage: place.odb to cts.odb.
#
# Three parts, each built for itself. The builder makes the register tree of
# the top's own flops, its clock gates included, from a clk root that is
# delayed until those flops meet the partitions' registers. The four
# partition clock pins hang on a trunk of their own, and the RS SRAMs on
# leaf buffers of their own clock net's tree. aclk is delayed at its root to
# clk's mean arrival.

source flow/scripts/common.tcl
load_stage $out/place.odb
source flow/$design/clock.tcl
source flow/$design/clock_balance.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set_wire_rc -clock -layers $clock_wire_layers

# RS SRAM clock pins off the tree
set sram_clocks {}
foreach inst [macros_of $rs_sram] {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Partition clock pins off the tree
# Left on it, the builder balanced the RS clock gates to the partitions' own
# insertion delay on one macro tree, which clocked the gated registers up to
# 450 ps late.
set partition_pins {}
foreach inst [macros_of $partition] {
    set iterm [$inst findITerm $clock_port]
    lappend partition_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# register regions
# The top's registers lie in the strips around the partitions. One tree over
# all of them put its root between u_part2 and u_part3, halfway down the die,
# and the north strip's registers by the clock port were clocked 110 ps after
# the rest. Each region gets a root buffer at its registers' centre and a
# tree of its own; the regions and the clock gates' branches are balanced
# afterwards. The clock gates hang on the clock port's net, so that their
# deeper branches can be delayed to meet the regions.
set port_net [[$block findBTerm clk] getNet]
set part_box [[lindex [macros_of $partition] 0] getBBox]
set part_bottom [$part_box yMin]
set part_top [$part_box yMax]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
proc region_of {x y} {
    if {$y >= $::part_top} { return [expr {$x < $::die_middle ? "north_west" : "north_east"}] }
    if {$y <= $::part_bottom} { return south }
    return channel
}
set region_sinks [dict create]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] ok x y
    dict lappend region_sinks [region_of $x $y] $iterm
}
set tree_nets {}
dict for {region sinks} $region_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set net [odb::dbNet_create $block clk_$region]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_${region}_root]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
    lappend tree_nets [$net getName]
    puts "cts: region $region, [llength $sinks] sinks"
}
detailed_placement

# Each clock gate's output gets a tree of its own, and aclk its tree.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm aclk] getNet] getName]

# tree
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -distance_between_buffers $clock_buffer_distance -clk_nets $tree_nets

# wide leaves
# The builder clusters a branch's registers by count. In the final revision
# one leaf of the RS x gate's tree took two registers placed 110 um west of
# its other eight; the long wire then got a repeater at global route, and
# the leaf's seven local clock pins reached 96.5 ps of slew at TT against
# 60 ps in sign-off. A leaf whose registers spread wider than
# clock_leaf_span is split in two where the split leaves the wider half
# narrowest, with a second leaf buffer of the same cell on the same branch,
# until every leaf is within the span. Each leaf then moves to its
# registers' centre below.
puts "cts: [split_wide_leaves $clock_leaf_span] leaf buffers added to split wide leaves"

# long clock wires
# The wires from the clock port to the region roots run up to 250 um.
repair_clock_nets -max_wire_length $clock_max_wire_length
puts "cts: [registers_to_leaves] registers moved from branch nets to leaves"

# leaf buffers to their registers
# The builder left some leaf buffers of the gated RS trees up to 75 um from
# their registers, whose clock pins then saw 66 ps of slew at TT against a
# 60 ps limit. A leaf that stands far from its sinks' centre moves there; the
# stronger branch above it takes the longer wire.
set moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {![$master isSequential] || [$master isBlock]} { set sinks {}; break }
        lappend sinks $load
    }
    if {![llength $sinks]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach load $sinks {
        lassign [$load getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $sinks])}]
    set y [expr {round($sum_y / [llength $sinks])}]
    lassign [$inst getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) < $clock_leaf_reach * $unit} continue
    $inst setLocation $x $y
    incr moved
}
puts "cts: $moved leaf buffers moved to their registers"
detailed_placement

# region and clock gate balance
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
balance_groups clk_group_delay

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM branch
# The RS SRAMs take a leaf net of the register tree next to them, through a
# buffer each, so that they are clocked with the accumulator's registers.
# Only buffers fed from the SRAM's own clock net through buffers qualify: a
# leaf behind a clock gate clocked bank 3 from the gated tree, which the
# equivalence check and the workload on the final netlist caught. A leaf must
# drive registers, so that no SRAM hangs on another SRAM's buffer.
proc on_tree {inst root} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[$net getName] eq [$root getName]} { return 1 }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach pair $sram_clocks {
    lassign $pair iterm root
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set leaf 1
        set registers 0
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set load_master [[$load getInst] getMaster]
            if {[string match BUF* [$load_master getName]]} { set leaf 0 }
            if {[$load_master isSequential] && ![$load_master isBlock]} { incr registers }
        }
        if {!$leaf || !$registers || ![on_tree $inst $root]} continue
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} { error "no leaf buffer of [$root getName] for [[$iterm getInst] getName]" }
    set net [odb::dbNet_create $block [[$iterm getInst] getName]_clock]
    $net setSigType CLOCK
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    set halo [expr {round(($macro_halo + 0.5) * $unit)}]
    set bx [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $halo - 500 : [$box xMax] + $halo}]
    place_buffer $sram_clock_buffer [[$iterm getInst] getName]_clock_buffer [[$best findITerm Y] getNet] $net $bx $y
}
detailed_placement

# partition trunk
# An H of buffers in the band over the partitions: a root between the middle
# pins, a branch between each pair and a buffer beside each pin, so that the
# four wires match. The trunk nets take double spacing at the default width:
# a double-width rule made M5 shapes at the vias that are not rectangles and
# broke the kit's width-multiple rules (Rect_Only, M4/M5/M7.W.3).
set partition_pins [lsort -integer -index 0 [lmap pair $partition_pins {
    lassign [iterm_center [lindex $pair 0]] x y
    list $x $y [lindex $pair 0] [lindex $pair 1]
}]]
if {[llength $partition_pins] != 4} { error "cts: [llength $partition_pins] partition clock pins, 4 expected" }
set port_net [lindex $partition_pins 0 3]
set trunk_y [expr {[[[[lindex $partition_pins 0 2] getInst] getBBox] yMax] + round(($macro_halo + 0.3) * $unit)}]
set pin_x [lmap pin $partition_pins { lindex $pin 0 }]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

set trunk_nets {}
set root_net [clock_net partition_trunk_root]
place_buffer $partition_trunk_buffer partition_trunk_root_buffer $port_net $root_net $root_x $trunk_y
lappend trunk_nets $root_net
foreach side {west east} branch_x [list $west_x $east_x] pins [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
    set branch_net [clock_net partition_trunk_$side]
    place_buffer $partition_trunk_buffer partition_trunk_${side}_buffer $root_net $branch_net $branch_x $trunk_y
    lappend trunk_nets $branch_net
    foreach pin $pins {
        lassign $pin x y iterm
        set name [[$iterm getInst] getName]
        set net [clock_net ${name}_clock]
        place_buffer $partition_clock_buffer ${name}_clock_buffer $branch_net $net $x $trunk_y
        $iterm connect $net
        lappend trunk_nets $net
    }
}
create_ndr -name partition_trunk -spacing "$trunk_layers *2"
foreach net $trunk_nets { assign_ndr -ndr partition_trunk -net [$net getName] }
detailed_placement

# partitions and aclk against the top's registers
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
match_partitions cts_delay
match_aclk cts_delay
read_constraints $sdc_func

report_clock_skew -digits 1
report_clock_latency -digits 1 > $out/cts.latency.rpt
report_timing_summary cts_before_repair

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
puts "cts: [registers_to_leaves] registers moved from branch nets to leaves after repair"
detailed_placement
optimize_mirroring
check_placement -verbose

report_clock_skew -digits 1
report_stage cts
report_timing_summary cts
write_db $out/cts.odb
