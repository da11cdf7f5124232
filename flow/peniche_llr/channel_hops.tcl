# Cells in the channels between partitions that connect across a partition.
#
# The top routes nothing across a partition below M7, which runs north and
# south only, while placement and repair estimate each wire as a straight
# line. A net between the north strip and the east channel is buffered along
# a line through u_part3, and legalization puts each repeater on the nearer
# side of the partition: some in the channel west of it, the next in the east
# channel. Such a hop can only be routed around the partition's north or
# south end (runs/peniche_llr/channel_hops.rst). A channel keeps the
# repeaters of nets that run north and south through it.

# Partition boxes from west to east, in database units.
proc partition_boxes {} {
    set boxes {}
    foreach inst [macros_of $::partition] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort -integer -index 0 $boxes]
}

# {inst side}: each standard cell in a channel between two partitions, beside
# their extent, with a pin of one of its signal nets beside the partitions'
# extent and beyond the partition east (side east) or west (side west) of the
# channel.
proc channel_hops {} {
    set boxes [partition_boxes]
    set hops {}
    for {set k 1} {$k < [llength $boxes]} {incr k} {
        lassign [lindex $boxes $k-1] west_x0 y0 west_x1 y1
        lassign [lindex $boxes $k] east_x0 - east_x1 -
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced]} continue
            lassign [$inst getLocation] x y
            if {$x < $west_x1 || $x >= $east_x0 || $y < $y0 || $y >= $y1} continue
            set sides {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [[$other getInst] getLocation] ox oy
                    if {$oy < $y0 || $oy >= $y1} continue
                    if {$ox >= $east_x1} { lappend sides east }
                    if {$ox < $west_x0} { lappend sides west }
                }
            }
            set sides [lsort -unique $sides]
            if {[llength $sides]} { lappend hops [list $inst $sides] }
        }
    }
    return $hops
}

# Moves each cell of a hop to the far side's edge of the partition that it
# crosses, at its own height, and legalizes; repeats while cells move, since
# a moved cell can leave its chain's next cell with a hop. Cells with pins
# beyond both partitions stay. Returns the number of hops left.
proc move_channel_hops {{rounds 8}} {
    set boxes [partition_boxes]
    set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set hops [channel_hops]
        set moved 0
        foreach hop $hops {
            lassign $hop inst sides
            if {[llength $sides] != 1} continue
            lassign [$inst getLocation] x y
            set target ""
            # the partition east or west of the cell's channel
            foreach box $boxes {
                lassign $box bx0 - bx1 -
                if {$sides eq "east" && $bx0 > $x} { set target [expr {$bx1 + $halo}]; break }
                if {$sides eq "west" && $bx1 <= $x} { set target [expr {$bx0 - $halo - [[$inst getMaster] getWidth]}] }
            }
            if {$target eq ""} continue
            $inst setLocation $target $y
            incr moved
        }
        puts "channel_hops: round $round, [llength $hops] cells with a hop across a partition, $moved moved"
        if {!$moved} { return [llength $hops] }
        detailed_placement
    }
    return [llength [channel_hops]]
}
