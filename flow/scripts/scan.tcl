# Scan insertion by odb, since scan_replace crashes on ASAP7.
# scan_swap runs after linking, scan_stitch after global placement.

proc scan_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# A level whose lower scan ports belong to its partitions sets scan_first_port.
proc scan_first_port {} {
    return [expr {[info exists ::scan_first_port] ? $::scan_first_port : 0}]
}

# A missing scan port is created on a net of its own name.
proc scan_port {name direction} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} { return $bterm }
    set bterm [odb::dbBTerm_create [scan_net $name] $name]
    $bterm setIoType $direction
    $bterm setSigType SIGNAL
    return $bterm
}

# Every DFFHQN becomes the SDFH of the same drive and Vt, under its own name.
# SDFH has only QN, as DFFHQN does, so D, CLK and QN keep their nets.
proc scan_swap {scan_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[scan_port scan_en INPUT] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $old -> drive vt]} continue
        set master [$db findMaster [string map [list x1 $drive _L _$vt] $scan_cell]]
        if {$master eq "NULL"} { error "no scan twin for $old" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
        }
        [$new findITerm SE] connect $enable
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]
            && ![string match ICG* [$master getName]]} {
            incr left
            puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: $swapped flops swapped, $left left out"
    if {$left} { error "scan: $left flops have no scan twin" }
    for {set k 0} {$k < $::scan_chains} {incr k} {
        set index [expr {[scan_first_port] + $k}]
        scan_port scan_in\[$index\] INPUT
        scan_port scan_out\[$index\] OUTPUT
    }
}

# Chains are cut from one snake through the placed flops: bands 10 um high,
# west to east and back. Each chain ends on an AND with scan_en, so that its
# scan_out port is constant in functional mode.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set unit [$block getDbUnitsPerMicron]
    set band [expr {10 * $unit}]
    set enable [[$block findBTerm scan_en] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 -decreasing $flops]
    set total [llength $flops]
    set gate [$db findMaster AND2x2_ASAP7_75t_L]

    for {set k 0} {$k < $::scan_chains} {incr k} {
        set first [expr {$k * $total / $::scan_chains}]
        set last [expr {($k + 1) * $total / $::scan_chains - 1}]
        set chain [lmap entry [lrange $flops $first $last] { lindex $entry 3 }]

        # No chain may end on the first stage of a synchronizer.
        set end [lindex $chain end]
        if {[string match $::sync_first_stage [$end getName]]} {
            set chain [lreplace $chain end-1 end $end [lindex $chain end-1]]
        }

        set index [expr {[scan_first_port] + $k}]
        set previous [[$block findBTerm scan_in\[$index\]] getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # chain end, gated; the port leaves its tie-off
        set port [$block findBTerm scan_out\[$index\]]
        set old_net [$port getNet]
        $port disconnect
        if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
            set loads [lsearch -all -inline -not -exact [lmap iterm [$old_net getITerms] {
                expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
            if {![llength $loads]} {
                foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old_net
            }
        }
        set out_net [odb::dbNet_create $block scan_chain_out_$k]
        $port connect $out_net
        set and [odb::dbInst_create $block $gate scan_out_gate_$k]
        [$and findITerm A] connect $enable
        [$and findITerm B] connect $previous
        [$and findITerm Y] connect $out_net
        lassign [[lindex $chain end] getLocation] x y
        $and setLocation $x $y
        $and setPlacementStatus PLACED
        puts "scan: chain $k has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
}
