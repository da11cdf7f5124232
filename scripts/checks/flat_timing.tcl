# Flat timing of one corner and one mode, for scripts/checks/flat_timing.sh
# sta -no_init -exit scripts/checks/flat_timing.tcl, with the FLAT_* variables set by the script

set design $::env(FLAT_DESIGN)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set netlists $::env(FLAT_NETLISTS)
set spefs $::env(FLAT_SPEFS)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc figure {args} { puts "figure [join $args]" }
proc stop {message} {
    puts "flat_timing: $message"
    exit 1
}

# libraries
# The standard cells come first, so that the session works in their ps and fF.
source flow/scripts/platform.tcl
source flow/$design/setup.tcl
set memories $srams
if {[info exists inner_srams]} { lappend memories {*}$inner_srams }
# the kit's known warning on an output timing group, as in the flow
suppress_msg 1212
set libs {}
foreach vt $vts { lappend libs {*}[cell_libs $vt $corner] }
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach sram $memories { lappend libs [macro_lib $sram] }
foreach lib $libs {
    if {![file exists $lib]} { stop "library $lib not found" }
    read_liberty $lib
}

# netlists
foreach netlist $netlists { read_verilog $netlist }
if {![link_design $design]} { stop "$design does not link" }

# Taps have no timing view and stay black boxes. Any other cell without one
# would cut paths silently.
set unknown {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    if {[get_lib_cells -quiet */$cell] eq "" && ![string match TAPCELL* $cell]} { dict set unknown $cell 1 }
}
if {[dict size $unknown]} { stop "cells without a timing view: [dict keys $unknown]" }
figure instances [llength [get_cells -hierarchical *]]

# parasitics
# The top's SPEF must be read first. A partition's port nets are merged into
# the top net outside the port, and reading the top afterwards would replace
# that whole network. They are read before the SDC, as sign-off does: the
# port budgets count from the register nearest the mean clock arrival, which
# the SDC finds as it is read. Read before the parasitics, the SDC took a
# register that was 50 ps after the mean on the wires (u_part0's
# plane_write_data[36] at 490 ps at SS, against a mean of 440 ps, in the
# final revision), and every input path lost those 50 ps.
proc read_parasitics {} {
    foreach {path spef} $::spefs {
        if {$path eq "."} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
    }
}
read_parasitics

# constraints
# An SDC name that matches nothing would leave part of the design untimed.
set ::clock_tree_built 1
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    lappend ::unmatched "STA-$id $message"
    ::sta::sta_warn_plain $id $message
}
set failed [catch {read_sdc $sdc} message]
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {$failed} { stop "reading $sdc: $message" }
if {[llength $unmatched]} { stop "reading $sdc: [llength $unmatched] warnings, first: [lindex $unmatched 0]" }

# A load that the SDC sets is timed wrongly until the parasitics are read
# again.
read_parasitics

# clock gates in the shift mode
# The shift SDC holds SE at 0 on every ICG, because OpenSTA passes no rising
# edge through a gate whose SE is held at 1. OpenSTA reports the conflict with
# scan_en on each of these pins (warning 1521), and the script lets that
# warning stand on the pins listed in icg_se.txt only. FLAT_ICG_SE_HIGH=1
# holds them at 1 again after the SDC, as scan_en alone would (for the
# broken-input test).
set icg_pins {}
if {$::env(FLAT_MODE) eq "shift"} {
    foreach inst [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $inst ref_name]]} {
            lappend icg_pins [get_full_name $inst]/SE
        }
    }
    if {[info exists ::env(FLAT_ICG_SE_HIGH)] && $::env(FLAT_ICG_SE_HIGH)} {
        foreach pin $icg_pins { set_case_analysis 1 [get_pins $pin] }
    }
}
set file [open $reports/icg_se.txt w]
if {[llength $icg_pins]} { puts $file [join $icg_pins \n] }
close $file
figure icg_se [llength $icg_pins]

# Every register must have a rising clock edge at its clock pin (all the
# block's registers and SRAMs take the rising edge). A clock that reaches the
# pin without one leaves the register untimed, as behind an ICG held open.
# The edges are read as the port budgets read them (clock_arrival in the
# SDC's helper /opt/signoff/sdc.tcl).
set unclocked {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
    if {![dict size [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]]} {
        lappend unclocked [get_full_name $pin]
    }
}
figure unclocked [llength $unclocked] {*}[lrange $unclocked 0 4]

report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set text [read [set file [open $reports/annotation.rpt]]]
close $file
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> count listed partial]} {
    stop "no annotation counts in $reports/annotation.rpt"
}

# A driver whose net reaches no load has no wire to extract, so it stays
# unannotated without any effect on timing. It is listed, not counted.
proc wire_loads {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr count }
        }
        $edges finish
    }
    return $count
}
set unannotated {}
set idle {}
foreach name [regexp -all -inline {\S+} $listed] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [wire_loads $pin]} {
        lappend unannotated $name
    } else {
        lappend idle $name
    }
}
if {[llength $unannotated] + [llength $idle] != $count} { stop "$count unannotated drivers, but [llength $unannotated] + [llength $idle] listed" }
figure unannotated [llength $unannotated] {*}[lrange $unannotated 0 4]
figure idle [llength $idle] {*}[lrange $idle 0 4]
figure partial $partial

# timing
report_checks -path_delay max -group_path_count 10 -format end > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 1 > $reports/hold.rpt
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} { stop "no constrained $check path" }
    figure $check wns [sta::format_time $worst 1]
    figure $check tns [sta::format_time [sta::total_negative_slack_cmd $side] 1]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    figure $check endpoint [get_full_name [get_property $path endpoint]] \
        from [get_full_name [get_property $path startpoint]]
}
report_check_types -violators > $reports/violators.rpt

# mean clock arrival by group: the top's registers and each partition's
set groups [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict size $times]} continue
    set group [expr {[regexp {^(u_part\d+)/} [get_full_name $pin] -> instance] ? $instance : "top"}]
    dict lappend groups $group [lindex [dict values [lindex [dict values $times] 0]] 0]
    dict lappend groups all [lindex [dict values [lindex [dict values $times] 0]] 0]
}
foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    figure clock_group $group [llength $times] [sta::format_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] 1]
}

# the paths that the top's own timing on the partitions' models found worst
# into and out of the partitions, timed flat
if {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) ne ""} {
    set source [open $::env(FLAT_BOUNDARY)]
    set lines [split [string trim [read $source]] \n]
    close $source
    if {![llength $lines]} { stop "no boundary paths in $::env(FLAT_BOUNDARY)" }
    foreach line $lines {
        lassign $line side first second model
        set from [sta::find_pin $first]
        set to [sta::find_pin $second]
        if {$from eq "NULL" || $to eq "NULL"} { stop "boundary path $first to $second not found" }
        if {$side eq "in"} {
            set paths [find_timing_paths -path_delay max -from $from -through $to -group_path_count 1]
        } else {
            set paths [find_timing_paths -path_delay max -through $from -to $to -group_path_count 1]
        }
        if {![llength $paths]} { stop "no flat path for boundary path $first to $second" }
        figure boundary $side $first $second $model [format %.2f [get_property [lindex $paths 0] slack]]
    }
}
exit 0
