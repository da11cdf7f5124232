# peniche_llr, scan shift mode

# clocks
# The tester drives clk and aclk as two 100 MHz clocks and the divider is
# bypassed, so aclk is a clock of its own here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set srams {fakeram7_128x64}
source constraints/margins.sdc

# clk to aclk skew allowance
# The tester's two clock ports carry the same 20 ps skew allowance as in
# functional mode, on top of the clock uncertainty.
set_clock_uncertainty -from clk -to aclk -setup 47
set_clock_uncertainty -from aclk -to clk -setup 47
set_clock_uncertainty -from clk -to aclk -hold 28
set_clock_uncertainty -from aclk -to clk -hold 28

# mode
# The tester holds scan_en high while it shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# clock gates
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, and
# every register behind a clock gate would go untimed. With SE at 1 the gate
# passes its clock whatever ENA does, and its CLK to GCLK arc is the same with
# SE at 0 and ENA free, so SE is held at 0 on every ICG (OpenSTA warns of the
# conflict with scan_en on each of these pins).
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "direction == input && name == SE"]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports, tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

source constraints/peniche_llr.ports.sdc
set core_in [concat $stream_in $rs_in $scan_in [get_ports scan_en]]
set core_out [concat $llr_out $ready_out $scan_out]
set_input_delay {*}$outside -max 4000 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0 $core_out
set_input_delay {*}$axi_outside -max 4000 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 4000 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# resets
# Both resets are asynchronous at the port and enter a two-flop synchronizer
# in their own domain, so only the wire to it is bounded and hold is not checked.
set_max_delay -ignore_clock_latency 500 -from $resets
set_false_path -hold -from $resets
