# peniche_llr placement: port buffers, electrical and setup repair, legal placement.

source flow/scripts/common.tcl
load_stage $out/global_place.odb

# port buffers
# buffer_ports skips inputs under case analysis, so scan_en gets its own.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered
# It skips outputs under case analysis too, which holds the partitions'
# scan_out pins, so their ports get theirs here.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set from_partition 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set from_partition 1 }
    }
    if {!$from_partition} continue
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name scan_out_port_buffer_$bit \
        -net_name scan_out_buffered_$bit
}

# Setup is repaired here, since the port paths across the strips are sized by
# their repeaters and port buffers, which placement alone leaves at BUFx2.
estimate_parasitics -placement
# Long bus wires get repeaters at the spacing that suits M4 and M5. Left to
# timing repair, a 300 um input from the fb0 pins to u_part0 kept one
# BUFx16f and arrived with 277 ps of slew.
set max_wire_length 60
repair_design -max_wire_length $max_wire_length

# scan_en
# The SDC holds scan_en at 0, so repair_design took it for a constant and left
# its 1,300 loads on one buffer (49 ns of slew in sign-off). The hold is lifted
# while it is repaired.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap
detailed_placement

# No repeater or gate in a channel between partitions may connect across a
# partition (flow/peniche_llr/channel_hops.tcl).
source flow/$design/channel_hops.tcl
set hops_left [move_channel_hops]
if {$hops_left} { puts "place: WARNING $hops_left cells in the channels still connect across a partition" }
optimize_mirroring
check_placement -verbose

report_stage place
report_timing_summary place
write_db $out/place.odb
write_boxes $out/place.boxes
