source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# a buffer behind every input, which repairs keep
buffer_ports -inputs
repair_design

# The scan paths between the south-west pins and the far partitions miss the mission-mode port
# budgets by far and would end the repair early, so the first setup pass leaves them out.
set scan_paths [list [get_pins u_antenna_*/scan_in*] [get_pins u_antenna_*/scan_out*]]
set_false_path -to [lindex $scan_paths 0]
set_false_path -through [lindex $scan_paths 1]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_path_exceptions -to [lindex $scan_paths 0]
unset_path_exceptions -through [lindex $scan_paths 1]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

# The chains' hold is checked in the shift mode only, where scan_en is high, so it is repaired
# under the shift constraints. The functional ones are read again on top for the checks below.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_hold $::env(HOLD_MARGIN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

global_connect
apply_padding
detailed_placement
estimate_parasitics -placement

set reports $::env(RESULTS)/reports
file mkdir $reports
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/12_timing_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/12_timing_hold_$scene.rpt
}
report_worst_slack -max -digits 1 > $reports/12_timing_summary.rpt
report_worst_slack -min -digits 1 >> $reports/12_timing_summary.rpt
report_tns -digits 1 >> $reports/12_timing_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/12_timing_summary.rpt
report_design_area >> $reports/12_timing_summary.rpt

read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set summary [open $reports/12_timing_summary.rpt a]
puts $summary "shift mode:"
close $summary
report_worst_slack -min -digits 1 >> $reports/12_timing_summary.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/12_timing_hold_shift.rpt

save_stage
