include = "signoff/antenna_partition_1228.limits.toml"
design = "designs/antenna_partition_1228.json"

# partition ports, half the period on each side of the edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[files]
synth = "build/antenna_partition/synth/antenna_partition.v"
def = "build/antenna_partition/final/antenna_partition.def"
gds = "build/antenna_partition/final/antenna_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/antenna_partition.sdc"]
vars = { CLK_PERIOD_PS = "813.8" }

[[mode]]
name = "shift"
sdc = ["constraints/antenna_partition_shift.sdc"]
vars = { CLK_PERIOD_PS = "813.8" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# the partition alone: one-cycle resets swept across a release, where the top's corridor stage
# would hide a stray status pulse
[[extra_bench]]
top = "partition_reset_tb"
files = ["tb/partition_reset_tb.sv"]
plusargs = ["+seed=1"]
timescale = "1ns/1ps"
