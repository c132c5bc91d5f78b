source $::env(FLOW_DIR)/load.tcl

apply_padding
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design
apply_padding
detailed_placement
estimate_parasitics -placement

# reports at the slow corner, ideal clocks
set reports $::env(RESULTS)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/10_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/10_place_hold.rpt
report_wns -digits 1 > $reports/10_place_summary.rpt
report_tns -digits 1 >> $reports/10_place_summary.rpt
report_design_area >> $reports/10_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/10_place_summary.rpt

# cells, threshold share and utilization with padding
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set padded [odb::dbStringProperty_find $block padded_masters]
set padded [$padded getValue]
set site_width [[core_site] getWidth]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set width [$master getWidth]
  if {[$master getName] in $padded} { incr width [expr {2 * $site_width}] }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight]}]
}
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
set summary [open $reports/10_place_summary.rpt a]
puts $summary [format "cells %d, SLVT %.1f%%, padded utilization %.1f%%" $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $cell_area / $free}]]
close $summary

save_stage
