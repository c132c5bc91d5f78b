source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_clock.tcl

# final timing on the sign-off extraction, both corners and both modes
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

set reports $::env(RESULTS)/reports
set summary [open $reports/16_finish_clock.rpt w]
foreach scene {slow fast} {
  set pins [partition_mean $scene]
  set top [top_registers $scene]
  set config [config_registers $scene]
  puts $summary [format "%s: partition pins %.1f ps, clk registers %.1f ps, cfg_clk registers %.1f ps, cfg_clk offset %.1f ps" \
    $scene $pins $top $config [expr {$config - $top}]]
  foreach pin [get_pins u_antenna_*/clk] {
    puts $summary [format "%s: %s at %.1f ps" $scene [get_full_name $pin] [arrival $pin $scene]]
  }
}
close $summary
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $reports/16_finish_clock.rpt
  report_clock_skew -scenes $scene -digits 1 >> $reports/16_finish_clock.rpt
  report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/16_finish_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/16_finish_hold_$scene.rpt
}
report_checks -path_delay max -scene slow -group_path_count 100 -format end -digits 1 > $reports/16_finish_setup_ends.rpt
report_worst_slack -max -digits 1 > $reports/16_finish_summary.rpt
report_worst_slack -min -digits 1 >> $reports/16_finish_summary.rpt
report_tns -digits 1 >> $reports/16_finish_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/16_finish_summary.rpt
report_design_area >> $reports/16_finish_summary.rpt

read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set summary [open $reports/16_finish_summary.rpt a]
puts $summary "shift mode:"
close $summary
report_worst_slack -min -digits 1 >> $reports/16_finish_summary.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/16_finish_hold_shift.rpt
