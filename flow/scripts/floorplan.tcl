# Floorplan stage: netlist to floorplan.odb (macros, pins, scan flops, taps, grid).

source flow/scripts/common.tcl
source flow/scripts/scan.tcl

read_physical
read_timing
read_verilog $out/synth.v
link_design $design
apply_dont_use

# Scan flops go in first, so that the outline is sized from the scan netlist.
scan_swap $scan_cell
read_constraints $sdc_func

# outline, macros, pins
source flow/$design/floorplan.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source flow/$design/pdn.tcl
pdngen
global_connect

report_stage floorplan
write_db $out/floorplan.odb
