# Top cells standing beside the partitions, outside the strips: between two
# partitions, west of the first, east of the last, by kind (repair buffers by
# their name prefix). Run from a checkout whose build/ holds the partition
# views, with DESIGN=peniche_llr and PROBE_DB; used in channel_hops.rst.
source flow/scripts/common.tcl
read_physical
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set parts {}
foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq "llr_part"} { lappend parts $inst } }
set parts [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $parts]
set die [$block getDieArea]
set b0 [[lindex $parts 0] getBBox]
set ylo [$b0 yMin]; set yhi [$b0 yMax]
set xs [list [$die xMin]]
foreach p $parts { lappend xs [[$p getBBox] xMin] [[$p getBBox] xMax] }
lappend xs [$die xMax]
set names {west c01 c12 c23 east}
foreach {x0 x1} $xs name $names {
    set kinds [dict create]
    set n 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {$x < $x0 || $x >= $x1 || $y < $ylo || $y >= $yhi} continue
        set m [[$inst getMaster] getName]
        if {[string match TAPCELL* $m]} continue
        set kind [expr {[$inst isBlock] ? "macro" : [regexp {^(wire|place|rebuffer|split|hold|input|output|max_|clkbuf|cts|clk)} [$inst getName] -> k] ? $k : [[$inst getMaster] isSequential] ? "flop" : "logic"}]
        dict incr kinds $kind
        incr n
    }
    puts [format "%-5s x %.2f-%.2f: %d cells %s" $name [expr {$x0/1000.0}] [expr {$x1/1000.0}] $n $kinds]
}
