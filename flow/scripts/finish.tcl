# Finishing stage: route.odb to final.odb and final.def (fill, supplies), then timing on extracted parasitics.

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
load_built $out/route.odb

# engineering change orders
source flow/$design/eco.tcl

# fill
set fill_cells [lmap cell {FILLER FILLERxp5} { format %s_ASAP7_75t_%s $cell $vt_suffix([lindex $vts 0]) }]
# Fill only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

report_cell_area final
write_db $out/final.odb
write_def $out/final.def

# Extraction comes after the database and DEF are written, as it drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew -digits 1
report_timing_now final
