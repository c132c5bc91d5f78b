source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
detailed_route -output_drc $reports/14_route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
