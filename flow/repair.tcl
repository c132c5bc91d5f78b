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

# An output driven straight from logic, such as a scan chain's last flop, gets a buffer of its own.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} continue
  regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block port_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  puts "repair: [$bterm getName] behind [$buffer getName]"
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
# a hold cell can land at the far end of a long wire, so slew and load are repaired after it
repair_design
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
