kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 0.8138

# 1228.8 MHz grade, ten times the 122.88 Msps sample rate
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.6276
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the modem's FFT, equalizer and AXI4-Lite budgets are those of the 1105.92 MHz grade
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# other ports at half the clk period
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

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram_256x64 = 2.0, fakeram7_128x64 = 2.0 }

[[goal]]
figure = "bench_symbol_cycles"
max = 39460

# outline at RTL freeze: west column, four partitions at their 52% outline with 10.368 um
# channels, east column, corridor (547.776 x 198.72 um)
[[goal]]
figure = "die_area_um2"
max = 109000
