include = ["signoff/gondomar.limits.toml", "signoff/gondomar_bumps.toml"]
design = "designs/gondomar.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/gondomar/synth/gondomar.v"
def = "build/gondomar/final/gondomar.def"
gds = "build/gondomar/final/gondomar.gds"

[[mode]]
name = "func"
sdc = ["constraints/gondomar.sdc"]
vars = { CLK_PERIOD_PS = "904" }

[[mode]]
name = "shift"
sdc = ["constraints/gondomar_shift.sdc"]
vars = { CLK_PERIOD_PS = "904" }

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
report = "build/signoff/antenna_partition/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word aligned and the interface ignores the byte offset of an address"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage"]
reason = "the core reset pin is asynchronous and enters only its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_sync_cfg.stage"]
reason = "the configuration reset pin is asynchronous and enters only its two-stage synchronizer"

# faulty copies of the START guard, each planted in the sources and caught by the bench
[[fault]]
patch = "tests/cases/faults/answer_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bit3_other_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/answer_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/start_restarts.patch"
fails = "bench"
