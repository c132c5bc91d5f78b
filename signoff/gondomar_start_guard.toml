include = ["signoff/gondomar.limits.toml", "signoff/gondomar_bumps.toml"]
design = "designs/gondomar_start_guard.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/gondomar_start_guard/synth/gondomar.v"
def = "build/gondomar_start_guard/final/gondomar.def"
gds = "build/gondomar_start_guard/final/gondomar.gds"

# The ECO starts from the routed top of release 1.3 as make builds it and rewires spare cells only.
# M1 holds the cells' pins, M6 and M7 the clock trunks and the reserved tracks, M8 and M9 the grid.
[frozen]
start = "build/gondomar/final/gondomar.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g025_flop"]
reason = "the spare flop that samples the receiving state becomes a new sink of a cfg_clk leaf net"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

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

# faulty copies of the fix, each planted in the patched sources that the bench runs
[[fault]]
patch = "eco/start_guard/faults/answer_late.patch"
fails = "bench"

[[fault]]
patch = "eco/start_guard/faults/bit3_other_copy.patch"
fails = "bench"

[[fault]]
patch = "eco/start_guard/faults/answer_no_strobe.patch"
fails = "bench"

[[fault]]
patch = "eco/start_guard/faults/start_restarts.patch"
fails = "bench"
