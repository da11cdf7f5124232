# ASAP7 platform files, used where the flow installation keeps them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# Vt flavours: tag in cell names, library tag, LEF
array set vt_suffix {LVT L SLVT SL RVT R}

proc cell_lef {vt} {
    global platform_dir vt_suffix
    return $platform_dir/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
}

# Liberty files of one Vt at one corner (SS, TT or FF)
proc cell_libs {vt corner} {
    global lib_dir
    set libs {}
    foreach group {AO INVBUF OA SIMPLE} {
        set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $libs
}

proc macro_lef {name} { return $::platform_dir/lef/$name.lef }
proc macro_lib {name} { return $::lib_dir/$name.lib }

# platform dont-use list, plus DFFHQx4, which has no scan twin
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
