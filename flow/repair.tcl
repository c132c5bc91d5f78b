source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# a buffer behind every input, which repairs keep
buffer_ports -inputs
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# hold buffers on the grid's shared write buses drive all six memories
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
apply_padding
detailed_placement
estimate_parasitics -placement

set reports $::env(RESULTS)/reports
file mkdir $reports
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/12_repair_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/12_repair_hold_$scene.rpt
}
report_worst_slack -max -digits 1 > $reports/12_repair_summary.rpt
report_worst_slack -min -digits 1 >> $reports/12_repair_summary.rpt
report_tns -digits 1 >> $reports/12_repair_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/12_repair_summary.rpt
report_design_area >> $reports/12_repair_summary.rpt

save_stage
