# Hand-off views from final.odb, one session each. VIEW=netlist writes the
# netlist, SPEF and SDC; VIEW=SS, TT or FF writes the Liberty model of that
# corner alone, and TT the abstract LEF too.

source flow/scripts/common.tcl
set view $::env(VIEW)
set views $out/views
file mkdir $views

read_physical
read_db $out/final.odb
set ::clock_tree_built 1

if {$view eq "netlist"} {
    read_timing
    apply_dont_use
    read_constraints $sdc_func
    write_verilog -remove_cells {FILLER*} $views/$design.v
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/$design.spef
    write_sdc -no_timestamp -digits 3 $views/$design.sdc
    exit
}

# one corner only
source $platform_dir/liberty_suppressions.tcl
set libs {}
foreach vt $vts { lappend libs {*}[cell_libs $vt $view] }
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_${view}_nldm_220122.lib.gz
foreach sram $srams { lappend libs [macro_lib $sram] }
foreach lib $libs { read_liberty $lib }
apply_dont_use

# The model is written without port drivers. write_timing_model would
# otherwise add the clock port's driving cell to every arc. Instead the
# inputs take the boundary slew (constraints/boundary.sdc) on slow paths and
# a sharp edge on fast ones, so that setup is modelled with the slowest edge
# that the top may deliver and hold with the fastest.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $sdc_func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
source constraints/boundary.sdc
foreach {ports slew} $boundary_slew {
    set_input_transition -max $slew [get_ports $ports]
    set_input_transition -min 0 [get_ports $ports]
}
set_input_transition [dict get $clock_pin_slew $view] [get_ports $clock_port]
read_spef $views/$design.spef

# The chains are timed too: with scan_en free, the model has the clk to
# scan_out arcs and the setup and hold of scan_in and scan_en, so that a
# level above times its chains through this block in shift mode. The
# functional arcs do not change.
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
}

# mean register clock arrival behind the clock pin, for the level above
set file [open $views/${design}_$view.clock w]
puts $file [format "%.1f" [mean_clock_arrival $clock_port]]
close $file

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib

# write_timing_model leaves out the derates, so a setup or hold constraint
# at an input pin lacked the late derate of the path behind the pin and the
# early derate of the capture clock (or the other way round for hold): on
# seq_data[18] the setup constraint read -105.9 ps against -69.5 ps in flat
# timing, which is 5% of both paths and the boundary slew. Each constraint
# is raised to what the derated worst path from the pin gives, with the
# clock's source latency at 0 and no uncertainty, as the model counts it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set derated [dict create]
foreach {ports slew} $boundary_slew {
    foreach port [get_ports $ports] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                foreach path [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 10 -endpoint_path_count 1] {
                    set endpoint [get_property $path endpoint]
                    if {[get_property $endpoint is_port]} continue
                    set points [get_property $path points]
                    set arrival [get_property [lindex $points end] arrival]
                    set data [expr {$arrival - [get_property [lindex $points 0] arrival]}]
                    if {$check eq "setup"} {
                        set required [expr {$arrival + [get_property $path slack]}]
                        set value [expr {$data - ($required - $clock_period)}]
                    } else {
                        set required [expr {$arrival - [get_property $path slack]}]
                        set value [expr {$required - $data}]
                    }
                    dict set derated $name,$check,$edge $value
                    break
                }
            }
        }
    }
}

# The boundary slew becomes each input pin's max_transition, which the top's
# repair and sign-off hold the top's wires to. An output pin's capacitance
# is that of its net inside the partition (3.41 fF on cfg_ack), which the
# pin's delay table already drives, so the top counted it twice: 9 ps more
# on cfg_ack than flat timing at SS. It is set to 0.
set limits [dict create]
foreach {ports slew} $boundary_slew {
    foreach port [get_ports $ports] { dict set limits [get_full_name $port] [format %.1f $slew] }
}
set file [open $views/${design}_$view.lib]
set lines [split [read $file] \n]
close $file
set limited {}
set raised 0
set file [open $views/${design}_$view.lib w]
set pin ""
set check ""
set edge ""
set header 0
set output 0
set unloaded 0
foreach line $lines {
    set after_header $header
    set header 0
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set check ""
        set header 1
        set output 0
    } elseif {$after_header && [regexp {^\s*direction : output;$} $line]} {
        set output 1
    } elseif {$output && [regexp {^(\s*capacitance : )[0-9.]+;$} $line -> head]} {
        set line "${head}0;"
        set output 0
        incr unloaded
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;$} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\) \{$} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]
              && [dict exists $derated $pin,$check,$edge]} {
        set worse [dict get $derated $pin,$check,$edge]
        if {$worse > $value} {
            set line $head[format %.5f $worse]$tail
            incr raised
        }
    }
    puts $file $line
    if {$after_header && [dict exists $limits $pin] && [regexp {^\s*direction : input;$} $line]} {
        puts $file "      max_transition : [dict get $limits $pin];"
        lappend limited $pin
    }
}
close $file
if {[llength $limited] != [dict size $limits]} {
    error "views: max_transition on [llength $limited] of [dict size $limits] input pins"
}
puts "views: [dict size $derated] derated constraints at the input pins, $raised raised in the model"
puts "views: capacitance of $unloaded output pins set to 0"
puts "views: max_transition on [llength $limited] input pins"
if {$view eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
