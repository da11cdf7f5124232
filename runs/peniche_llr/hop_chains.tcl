# The buffer chain through each net of PROBE_NETS: its driver back past every
# buffer, and its loads forward past every buffer, with locations. Run as
# channel_cells.tcl; used in channel_hops.rst.
source flow/scripts/common.tcl
read_physical
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
proc is_buf {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }
proc pos {inst} { lassign [$inst getLocation] x y; format "(%.1f %.1f)" [expr {$x/1000.0}] [expr {$y/1000.0}] }
proc drv {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} { return $it } }; return "" }
proc back {net} {
    set path {}
    while 1 {
        set d [drv $net]
        if {$d eq ""} { set bt [lindex [$net getBTerms] 0]; lappend path "port [expr {$bt eq {} ? {?} : [$bt getName]}]"; break }
        set inst [$d getInst]
        lappend path "[$inst getName] [[$inst getMaster] getName] [pos $inst]"
        if {![is_buf $inst]} break
        foreach it [$inst getITerms] { if {[$it isInputSignal]} { set net [$it getNet] } }
    }
    return [lreverse $path]
}
proc fwd {net depth} {
    set out {}
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} continue
        set inst [$it getInst]
        if {[is_buf $inst] && $depth < 30} {
            foreach o [$inst getITerms] { if {[$o isOutputSignal]} { lappend out "[string repeat { } $depth]-> [$inst getName] [pos $inst]"; lappend out {*}[fwd [$o getNet] [expr {$depth+1}]] } }
        } else { lappend out "[string repeat { } $depth]=> [$inst getName] [[$inst getMaster] getName] [[$it getMTerm] getName] [pos $inst]" }
    }
    foreach bt [$net getBTerms] { lappend out "[string repeat { } $depth]=> port [$bt getName]" }
    return $out
}
foreach name $::env(PROBE_NETS) {
    set net [$block findNet $name]
    puts "== $name"
    puts "  from: [join [back $net] { <- }]"
    # go to the chain's first net
    set first $net
    while 1 { set d [drv $first]; if {$d eq "" || ![is_buf [$d getInst]]} break; foreach it [[$d getInst] getITerms] { if {[$it isInputSignal]} { set first [$it getNet] } } }
    puts [join [fwd $first 1] \n]
}
