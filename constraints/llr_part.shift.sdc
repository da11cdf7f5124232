# llr_part, scan shift mode

# clock
create_clock -name clk -period 10000 [get_ports clk]
set srams {fakeram_256x64 fakeram7_64x256 fakeram7_256x32}
source constraints/margins.sdc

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

# Slow paths from the inputs are closed with the slew that the top may
# deliver at the pins (constraints/boundary.sdc) at their driver's input,
# and hold paths with a sharp edge.
source constraints/boundary.sdc
foreach {ports slew} $boundary_slew {
    set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_R -pin Y -input_transition_rise $slew \
        -input_transition_fall $slew [get_ports $ports]
}
set_load 10 [all_outputs]

# ports, tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
