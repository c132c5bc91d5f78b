# The grade's clk period (ps) comes from the environment: 813.8 at 1228.8 MHz, 904 at 1105.92 MHz.
set clk_period $::env(CLK_PERIOD_PS)
set half_period [expr {ceil($clk_period / 2.0)}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# partition ports, half the period each way
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $half_period $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# macros with a typical view only
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros
