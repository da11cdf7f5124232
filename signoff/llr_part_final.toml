include = "signoff/llr_part.limits.toml"
design = "designs/llr_part.json"

# The run starts in the patched copy of the base, build/final/src, since the
# bench and the design's file list name their files from the project's root.
[vars]
build = "../.."

[files]
synth = "$build/final/llr_part/synth.v"
odb = "$build/final/llr_part/final.odb"
gds = "$build/final/llr_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_part.shift.sdc"]

# Partition budgets, as in signoff/llr_part.toml
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["rtl/mem/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/mem/sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/mem/sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the four chains stitched after placement"

[power]
workload = "test=workload"

# The final revision keeps the base's outline and pins. The SRAM placements
# are held by the floorplan stage and scripts/checks/frozen_macros.tcl.
[frozen]
start = "$build/llr_part/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is placed and routed anew inside the base's floorplan"

# Utilization as the specification defines it: standard cells with taps,
# over the core less macros. The sign-off's cell area leaves the taps out,
# so their 77.5 um2 (2,657 cells, the same rows as the base) is added here.
[[goal]]
figure = "final_utilization_pct"
value = "100 * (cell_area_um2 + 77.5) / (core_area_um2 - macro_area_um2)"
min = 53
max = 57

# Planned size of the final partition (doc/spec.rst): the trial synthesis,
# 32,434 cells, with 2% for the changes up to the freeze, 33,100 cells, and
# the repairs after the freeze, which synthesize to 33,541 cells, with 1.7%.
# The first plan, 8% above the base (29,100), was corrected after the trial.
[[goal]]
figure = "synth_cells"
max = 34100

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
