# peniche_llr clock tree settings, for the tree stage that follows placement

# Clock wires are estimated on M5 after the tree, and at the tree stage on
# M4 and M5, where the global router takes them. On M5 alone the groups that
# the tree stage balanced drifted 30 ps apart on the global routes.
set clock_wire_layer M5
set clock_wire_layers {M4 M5}
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# The SRAM clock pins leave the macro tree and join the register tree after
# the tree is built, which halves the hold buffers at their inputs.
set sram_clock_pin clk
set clock_root_buffer BUFx12_ASAP7_75t_L
# The top's registers lie in strips along the whole die, so the tree and its
# long wires get repeaters.
set clock_buffer_distance 60
set clock_max_wire_length 100
# a leaf buffer farther than this from its registers' centre moves there (um)
set clock_leaf_reach 20
# a leaf whose registers' box is wider than this half-perimeter is split (um)
set clock_leaf_span 60
set sram_clock_buffer BUFx12_ASAP7_75t_L
# The partitions stand between the strips, so the tree's buffers avoid them.
set clock_tree_options {-obstruction_aware -balance_levels}

# partition trunk, on M4 to M7 at double spacing
set partition_trunk_buffer BUFx16f_ASAP7_75t_L
set partition_clock_buffer BUFx12_ASAP7_75t_L
set trunk_layers M4:M7
# The trunk's global routes run on M6, this far above its pins (um).
set trunk_route_layer M6
set trunk_route_rise 4.0

# clk root delay until the top's registers meet the partitions' (offset in
# ps, later is positive)
set clk_delay_buffer BUFx4_ASAP7_75t_L
set clk_delay_step 15
set partition_clock_offset 0

# aclk root delay, one buffer a step
set aclk_delay_buffer BUFx4_ASAP7_75t_L
set aclk_delay_step 15

# repair margins (ps), and at global route the partition's: 40 ps of setup
# and 10% of slew
set setup_margin 10
set hold_margin 10
set route_setup_margin 40
set route_slew_margin 10
