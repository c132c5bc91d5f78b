source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# Hold is read on extracted wires, where the tree comes out faster than its estimate. Only an
# extraction for timing reaches the timer: without it the repair read pins alone and took every
# end 10 to 30 ps worse than sign-off does.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Sign-off launches the port paths from the reference register's early clock, before the mean that
# the SDC gives, so inputs are padded here by that much (PORT_HOLD_MARGIN).
# The scan enable is left out, because padding its tree costs setup at every scan flop.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne $::env(SCAN_ENABLE_PORT)} { lappend inputs $port }
}
set_input_delay {*}[at_mean_arrival clk] -min -$::env(PORT_HOLD_MARGIN) $inputs

global_route -start_incremental
repair_hold $::env(ECO_HOLD_MARGIN)
# a hold cell can land at the far end of a long wire, so slew and load are repaired after it
repair_design
global_connect
apply_padding
detailed_placement
global_route -end_incremental

set reports $::env(RESULTS)/reports
detailed_route -output_drc $reports/15_eco_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
