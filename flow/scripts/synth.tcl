# Synthesis: yosys -c flow/scripts/synth.tcl, from the project root.
# Environment: DESIGN, RTL_FILES, BUILD_DIR, FLOW_HOME.

yosys -import
source flow/scripts/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)

# libraries at the slow corner
set libs {}
foreach vt $vts { lappend libs {*}[cell_libs $vt SS] }
foreach sram $srams { lappend libs [macro_lib $sram] }
set primary [lindex $vts 0]
set tag $vt_suffix($primary)
set seq_lib [lindex [cell_libs $primary SS] end]
foreach lib $libs { read_liberty -lib -overwrite $lib }
if {[info exists inner_srams]} {
    foreach sram $inner_srams { read_liberty -lib -overwrite [macro_lib $sram] }
}

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# elaborate
set slang_args {}
if {[info exists blackboxes]} {
    foreach module $blackboxes { lappend slang_args --blackboxed-module $module }
}
read_slang -D SYNTHESIS --top $design {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, flat
synth -flatten -top $design -noabc
chformal -remove
delete t:\$print
opt -purge

# Flops are named after their Q nets, so that register names survive mapping.
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# The stock adder map is left out, and ABC maps for delay against the clock.
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constr "set_load 3.9"
close $constr
abc -script flow/scripts/abc_delay.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

if {[info exists blackbox_parameters]} {
    dict for {module names} $blackbox_parameters {
        foreach name $names { setparam -unset $name t:$module }
    }
}

# reports
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# summary: logic, flops and macros, from the statistics
set summary [dict create logic {0 0.0} flops {0 0.0} macros {0 0.0}]
foreach line [split [exec cat $out/synth_stat.txt] \n] {
    if {![regexp {^\s+(\d+)\s+([0-9.eE+]+)\s+(\S+)$} $line -> count cell_area cell] || $cell eq "cells"} continue
    set kind [expr {[lsearch -exact $srams $cell] >= 0 ? "macros" : [regexp {^(DFF|SDF|ICG|DHL|DLL)} $cell] ? "flops" : "logic"}]
    lassign [dict get $summary $kind] total_count total_area
    dict set summary $kind [list [expr {$total_count + $count}] [expr {$total_area + $cell_area}]]
}
set file [open $out/synth_summary.txt w]
dict for {kind values} $summary {
    puts $file [format "%-7s %7d cells %10.1f um2" $kind {*}$values]
}
close $file
