# peniche_llr block settings, read by every stage

set design peniche_llr
set sdc_func constraints/peniche_llr.func.sdc
set sdc_shift constraints/peniche_llr.shift.sdc
set clock_port clk
set clock_period 888.8

# libraries; the partition stands as a black box until its views exist
set vts {LVT SLVT}
set srams {fakeram7_128x64}
set blackboxes {llr_part}
# The hardened partition has one build, so its instances carry no parameters.
set blackbox_parameters {llr_part {COUNT_LANES}}
# The partition's SRAMs are only read, so that its RTL elaborates.
set inner_srams {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
set dont_use $platform_dont_use

# routing
set min_route_layer M2
set max_route_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# scan: four chains of the top's own flops, the rest in the partitions
set scan_chains 4
set scan_cell SDFHx1_ASAP7_75t_L
set sync_first_stage {*u_sync*}
