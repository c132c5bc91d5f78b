source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
detailed_route -output_drc $reports/14_detailed_route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
