# Placed top: the RS write-back loop of each bank, then the worst paths of the whole block.

source flow/scripts/common.tcl
load_stage $out/place.odb
estimate_parasitics -placement

# RS loop: read data, XOR and write-back mux back into the same macro
set file [open $out/place.rs_loop.txt w]
set worst ""
foreach inst [macros_of $rs_sram] {
    set name [$inst getName]
    set path [find_timing_paths -from [get_pins $name/clk] -to [get_pins $name/wd_in*] -path_delay max]
    if {![llength $path]} { error "no loop path in $name" }
    set slack [sta::format_time [[lindex $path 0] slack] 1]
    puts $file [format "%-50s slack %7s ps" $name $slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack] }
}
close $file
puts [exec cat $out/place.rs_loop.txt]
report_checks -from [get_pins [lindex $worst 0]/clk] -to [get_pins [lindex $worst 0]/wd_in*] -path_delay max \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/place.rs_loop.rpt

# worst endpoints, and the worst path of each group
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $out/place.endpoints.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $out/place.worst.rpt
