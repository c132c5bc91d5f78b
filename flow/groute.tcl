source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The reserved M6 tracks are obstructions of the block, which the router keeps clear.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# The detailed router drew a tree net's jogs to its leaf buffers on M4, beside guides on M5 and M6, so
# the nets above the leaves also get their layers by name.
set clock_nets [upper_clock_nets $::env(CLOCK_PORT)]
keep_to_layers $clock_nets $::env(CLOCK_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
set reports $::env(RESULTS)/reports
file mkdir $reports
global_route -congestion_report_file $reports/13_groute_congestion.rpt

# repair on global routes, then the touched nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(ROUTE_HOLD_MARGIN)
# a hold cell can land at the far end of a long wire, so slew and load are repaired after it
repair_design
global_connect
apply_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/13_groute_congestion.rpt
estimate_parasitics -global_routing
report_clock_guides $clock_nets $::env(CLOCK_TRUNK_LAYERS) $reports/13_groute_clock_guides.rpt

foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/13_groute_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/13_groute_hold_$scene.rpt
}
report_worst_slack -max -digits 1 > $reports/13_groute_summary.rpt
report_worst_slack -min -digits 1 >> $reports/13_groute_summary.rpt
report_tns -digits 1 >> $reports/13_groute_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/13_groute_summary.rpt
report_design_area >> $reports/13_groute_summary.rpt

save_stage
