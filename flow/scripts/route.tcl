# Detailed route stage: global_route.odb to route.odb.

source flow/scripts/common.tcl
source flow/scripts/backend.tcl
load_built $out/global_route.odb

detailed_route -output_drc $out/route.drc.rpt -drc_report_iter_step 10 -verbose 1

# The platform's LEF has no antenna rules, so this is a record that nothing was found.
check_antennas -report_file $out/route.antenna.rpt
if {![design_is_routed]} { error "route: the design has unrouted nets" }

report_cell_area route
write_db $out/route.odb
