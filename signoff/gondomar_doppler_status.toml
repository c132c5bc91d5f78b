include = ["signoff/gondomar.limits.toml", "signoff/gondomar_bumps.toml"]
design = "designs/gondomar_doppler_status.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/gondomar_doppler_status/synth/gondomar.v"
def = "build/gondomar_doppler_status/final/gondomar.def"
gds = "build/gondomar_doppler_status/final/gondomar.gds"

# The ECO starts from the routed top of release 1.1 as make builds it, and its new registers join
# the clock tree on existing leaf nets. The check does not count fill cells, so the fill taken out
# under the new cells needs no entry (a FILLER_* entry failed as matching no change).
[frozen]
start = "build/gondomar/final/gondomar.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_doppler_estimator.last_index*", "u_doppler_estimator.last_gain*", "u_doppler_estimator.updated*",
  "u_config_registers.status_index*", "u_config_registers.status_gain*", "u_config_registers.status_updated*"]
reason = "the DOPPLER register's 40 new flops are new sinks on existing leaf nets of clk and cfg_clk"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 400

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
