# Global placement stage: floorplan.odb to global_place.odb, scan chains stitched.

source flow/scripts/common.tcl
source flow/scripts/scan.tcl
load_stage $out/floorplan.odb

global_placement -timing_driven -routability_driven -density $place_density

scan_stitch
report_stage global_place
report_timing_summary global_place
write_db $out/global_place.odb
