kind = "block"
kit = "asap7"
cells = 54000

# 1228.8 MHz grade, ten times the 122.88 Msps sample rate
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram_256x64 = 2.0 }

# outline at RTL freeze: the synthesized netlist's padded cell area at 52% utilization beside the
# nine macros, on the site and track grid (108.864 x 181.44 um)
[[goal]]
figure = "die_area_um2"
max = 19800
