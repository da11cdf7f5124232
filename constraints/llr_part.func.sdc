# llr_part, functional mode

# clock
create_clock -name clk -period 888.8 [get_ports clk]
set srams {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
source constraints/margins.sdc

# mode
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Slow paths from the inputs are closed with the slew that the top may
# deliver at the pins (constraints/boundary.sdc) at their driver's input,
# and hold paths with a sharp edge.
source constraints/boundary.sdc
foreach {ports slew} $boundary_slew {
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y -input_transition_rise $slew \
        -input_transition_fall $slew [get_ports $ports]
}
set_load 10 [all_outputs]

# Partition budgets are the block's plus what the south strip's wire and port
# buffers take. The sequencer and feedback pins of one channel stand at the
# far end of the south edge from their partition (seq3 at the west end for
# u_part3, fb0 east of the middle for u_part0), about 300 um of wire that took
# 201 ps on the routed top, so those interfaces leave the strip 200 ps: 355 +
# 200 = 555 ps in and 480 + 200 = 680 ps out. The LLR pins stand under their
# partition, and the LLR interface leaves it 150 ps: 355 + 150 = 505 ps in and
# 400 + 150 = 550 ps out.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sequencer and feedback streams (south edge)
set stream_in [get_ports {seq_valid seq_data* seq_die* seq_page_type* seq_read_index* seq_page_addr* seq_last
                          fb_valid fb_data* fb_ok fb_last}]
set_input_delay {*}$outside -max 555 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set ready_out [get_ports {seq_ready fb_ready}]
set_output_delay {*}$outside -max 680 $ready_out
set_output_delay {*}$outside -min 0 $ready_out

# LLR stream (south edge)
set llr_in [get_ports llr_ready]
set_input_delay {*}$outside -max 505 $llr_in
set_input_delay {*}$outside -min 0 $llr_in
set llr_out [get_ports {llr_valid llr_data* llr_last}]
set_output_delay {*}$outside -max 550 $llr_out
set_output_delay {*}$outside -min 0 $llr_out

# configuration bus, interrupt, reset and scan inputs (north edge)
set north_in [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* rst_n scan_in*}]
set_input_delay {*}$outside -max 450 $north_in
set_input_delay {*}$outside -min 0 $north_in
set north_out [get_ports {cfg_rdata* cfg_ack irq}]
set_output_delay {*}$outside -max 450 $north_out
set_output_delay {*}$outside -min 0 $north_out

# scan_out takes no budget here. Each chain ends on an AND with scan_en, so the
# port is constant while scan_en is 0.
