include = "signoff/llr_part.limits.toml"
design = "designs/llr_part.json"

[files]
synth = "build/llr_part/synth.v"
odb = "build/llr_part/final.odb"
gds = "build/llr_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_part.shift.sdc"]

# Partition budgets, derived in doc/spec.rst from the block's budgets plus
# the south strip's wire and port buffers.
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

# The RS engine's memory, used only where the top's testbench builds the
# rest of the block around the partition.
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
