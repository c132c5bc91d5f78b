source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

# every row filled: decap, filler, the one-site filler too
source $::env(FLOW_DIR)/fill.tcl
fill_rows
global_connect
check_placement -verbose

set final $::env(RESULTS)/final
file mkdir $final
save_stage
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v

# extracted timing at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$::env(DESIGN).spef
read_spef $final/$::env(DESIGN).spef

set reports $::env(RESULTS)/reports
close [open $reports/16_final_clock.rpt w]
foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/16_final_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/16_final_hold_$scene.rpt
  report_clock_latency -scenes $scene -digits 1 >> $reports/16_final_clock.rpt
  report_clock_skew -scenes $scene -digits 1 >> $reports/16_final_clock.rpt
}
report_worst_slack -max -digits 1 > $reports/16_final_summary.rpt
report_worst_slack -min -digits 1 >> $reports/16_final_summary.rpt
report_tns -digits 1 >> $reports/16_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/16_final_summary.rpt
report_design_area >> $reports/16_final_summary.rpt
