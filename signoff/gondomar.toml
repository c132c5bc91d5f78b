include = "signoff/gondomar.limits.toml"
design = "designs/gondomar.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/gondomar/synth/gondomar.v"
def = "build/gondomar/final/gondomar.def"
gds = "build/gondomar/final/gondomar.gds"

[[mode]]
name = "func"
sdc = ["constraints/gondomar.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gondomar_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "antenna_partition"
lef = "build/antenna_partition/views/antenna_partition.lef"
gds = "build/antenna_partition/final/antenna_partition.gds"
lib = { slow = "build/antenna_partition/views/antenna_partition_slow.lib", typical = "build/antenna_partition/views/antenna_partition_typical.lib", fast = "build/antenna_partition/views/antenna_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
