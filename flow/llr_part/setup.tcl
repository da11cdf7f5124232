# llr_part block settings, read by every stage

set design llr_part
set sdc_func constraints/llr_part.func.sdc
set sdc_shift constraints/llr_part.shift.sdc
set clock_port clk
set clock_period 888.8

# libraries
set vts {LVT SLVT}
set srams {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set dont_use $platform_dont_use

# routing
set min_route_layer M2
set max_route_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# utilization (standard cells over core less macros, on the routed database)
set target_utilization 0.51

# Core width of the outline frozen at RTL freeze (doc/spec.rst), which the
# final revision keeps. The area at the target utilization set it then.
set frozen_core_width 105.732

# Planned growth from the synthesized netlist to routing, on top of the scan
# swap and taps that the floorplan computes exactly. Repair and the clock tree
# add 8 to 24% of the logic area on ASAP7, and we plan for 15%.
set repair_growth 0.15
# Hold repair puts about five buffers on each SRAM input (50 ps at every corner).
set hold_buffers_per_sram_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_L

# scan
set scan_chains 4
set scan_cell SDFHx1_ASAP7_75t_L
# First stages of synchronizers, which no chain may end on
set sync_first_stage {*u_sync*stage_reg[0]*}

# floorplan
set macro_halo 1.0
set pin_channel 6.0
set die_margin 1.08
# planes 0 to 2 west, pins east; 3 to 5 east, pins west; north first
set west_planes {0 1 2}
set east_planes {3 4 5}
set spine_plane 6
set west_orientation MY
set east_orientation R0
set spine_plane_orientation MY
set count_orientation R0
set table_orientation R0
set count_sram fakeram7_64x256
set table_sram fakeram7_256x32
set plane_sram fakeram_256x64
# Rows under the columns hold the bus-side flops and repeaters along the
# whole south edge. Their height sets the partition's: four partitions in a
# row under the top's two strips give an outline twice as wide as tall when
# the partition is about 156 um tall (doc/spec.rst, block outline).
set column_clearance 26.46
# Plane 6 stands this far above the core's south edge, leaving the spine's
# south strip to the input, LLR output and feedback flops.
set south_strip 16.2
# narrowest logic between facing pin channels
set min_logic_width 15.0

# pins, in interface order (bits ascending, west to east)
set south_pins {seq_valid seq_ready seq_data seq_die seq_page_type seq_read_index seq_page_addr seq_last
                llr_valid llr_ready llr_data llr_last
                fb_valid fb_ready fb_data fb_ok fb_last}
set north_pins {rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_rdata cfg_ack irq clk scan_en scan_in scan_out}
set north_pin_pitch 0.48
set pin_length 0.192

# placement
set place_density 0.60
# Before repair, the tree and hold buffers, placed cells stay below the target.
set utilization_band {0.35 0.51}
