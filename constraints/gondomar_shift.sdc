create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# cfg_clk may reach its pin up to 10 ps before or after the clk edge that it is aligned with, so the
# crossings in both directions carry that offset on top of the clocks' own uncertainty
set pin_offset 10
foreach {launch capture} {clk cfg_clk cfg_clk clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {30 + $pin_offset}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {8 + $pin_offset}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# ports at 2.5 ns
# FFT stream
set_input_delay {*}$core -max 2500 [get_ports {fft_valid fft_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fft_valid fft_data[*]}]
set_output_delay {*}$core -max 2500 [get_ports fft_ready]
set_output_delay {*}$core -min 0 [get_ports fft_ready]

# equalizer stream
set_input_delay {*}$core -max 2500 [get_ports eq_ready]
set_input_delay {*}$core -min 0 [get_ports eq_ready]
set_output_delay {*}$core -max 2500 [get_ports {eq_valid eq_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {eq_valid eq_data[*]}]

# AXI4-Lite slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$config -max 2500 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 2500 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# scan_en is not held in this mode, because the tester switches it between shift and capture at the
# shift clock. Its paths to every scan enable and clock gate test enable are timed here, and so are
# both inputs of each scan flop.
# scan enable and scan chains 0 to 36 on clk, chain 37 on cfg_clk; the resets have no clock and are
# bounded below
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 37} {incr chain} {
  set_input_delay {*}$core -max 2500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max 2500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$config -max 2500 [get_ports {scan_in[37]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[37]}]
set_output_delay {*}$config -max 2500 [get_ports {scan_out[37]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[37]}]

# rst_n is asynchronous and reaches only the first stage of its synchronizer, so the path is bounded
# to the block's half of the functional clk period there and carries no hold check
set_max_delay [expr {$::env(CLK_PERIOD_PS) - ceil($::env(CLK_PERIOD_PS) / 2.0)}] -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous rst_n, for the reason above
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and reaches only the first stage of its synchronizer, so the path is
# bounded to the block's half of the functional clk period there and carries no hold check
set_max_delay [expr {$::env(CLK_PERIOD_PS) - ceil($::env(CLK_PERIOD_PS) / 2.0)}] -ignore_clock_latency -from [get_ports cfg_rst_n]
# no hold check on the asynchronous cfg_rst_n, for the reason above
set_false_path -hold -from [get_ports cfg_rst_n]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# macros with a typical view only
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros
