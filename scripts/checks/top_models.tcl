# The top timed on its partitions' Liberty models, as its own sign-off times
# it, at one corner and mode: the slew at every partition input pin against
# the boundary slew, and the worst paths into and out of the partitions.
# sta -no_init -exit scripts/checks/top_models.tcl, with the MODEL_* variables set by the calling script

set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set reports $::env(MODEL_REPORTS)
file mkdir $reports

proc figure {args} { puts "figure [join $args]" }
proc stop {message} {
    puts "top_models: $message"
    exit 1
}

# libraries, with the partition's model of this corner
source flow/scripts/platform.tcl
source flow/peniche_llr/setup.tcl
suppress_msg 1212
set libs {}
foreach vt $vts { lappend libs {*}[cell_libs $vt $corner] }
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
foreach sram $srams { lappend libs [macro_lib $sram] }
lappend libs $::env(MODEL_LIB)
foreach lib $libs {
    if {![file exists $lib]} { stop "library $lib not found" }
    read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
if {![link_design peniche_llr]} { stop "peniche_llr does not link" }
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
if {[catch {read_sdc constraints/peniche_llr.$mode.sdc} message]} { stop "reading the SDC: $message" }
read_spef $::env(MODEL_SPEF)

# partition input pins against the boundary slew
source constraints/boundary.sdc
set instances [get_cells -filter "ref_name == $partition"]
if {[llength $instances] != 4} { stop "[llength $instances] instances of $partition" }
set limits [dict create]
foreach {ports slew} $boundary_slew {
    foreach pattern $ports { dict set limits $pattern $slew }
}
if {[info exists ::env(MODEL_SCALE)]} {
    dict for {pattern slew} $limits { dict set limits $pattern [expr {$slew * $::env(MODEL_SCALE)}] }
}
set checked 0
set over {}
set worst_margin 1e9
set worst ""
set file [open $reports/boundary_slew.txt w]
foreach instance $instances {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {$port in [list $clock_port VDD VSS]} continue
        set limit ""
        dict for {pattern slew} $limits { if {[string match $pattern $port]} { set limit $slew; break } }
        if {$limit eq ""} { stop "no boundary slew for [get_full_name $pin]" }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "NaN"} { stop "no slew at [get_full_name $pin]" }
        puts $file [format "%s %.1f %.1f" [get_full_name $pin] $slew $limit]
        incr checked
        if {$limit - $slew < $worst_margin} {
            set worst_margin [expr {$limit - $slew}]
            set worst [format "%s %.1f %.1f" [get_full_name $pin] $slew $limit]
        }
        if {$slew > $limit} { lappend over [get_full_name $pin] }
    }
}
close $file
figure slew_checked $checked
figure slew_worst $worst
figure slew_over [llength $over] {*}[lrange $over 0 4]

# worst setup paths into and out of the partitions, one per partition pin
if {$mode eq "func"} {
    set inputs {}
    set outputs {}
    foreach instance $instances {
        foreach pin [get_pins -of_objects $instance] {
            set port [get_property $pin lib_pin_name]
            if {$port in [list $clock_port VDD VSS]} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
    }
    set file [open $reports/boundary_paths.txt w]
    foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 40 -endpoint_path_count 1] {
        puts $file [format "in %s %s %.2f" [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach path [find_timing_paths -path_delay max -through $outputs -group_path_count 40 -endpoint_path_count 1] {
        set through ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[lsearch -exact $outputs $pin] >= 0} { set through [get_full_name $pin] }
        }
        puts $file [format "out %s %s %.2f" $through [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $file
}
exit 0
