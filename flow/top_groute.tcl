source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_clock.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M6 M7}

# The reserved M7 tracks are obstructions of the block, and over the partitions only their own
# reserved M6 tracks are open, which the router finds in their abstracts.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# The clock range skips every net that reaches a clock pin of a register or macro, the partitions'
# clk pins included, so the nets into them were routed as signals. Every net above the leaves gets
# its layers by name as well, here and again after the trims below.
keep_to_layers [upper_clock_nets {clk cfg_clk}] $::env(TOP_CLOCK_LAYERS)

# The partitions' first reserved M6 track runs right over their pin row. A wire that drops from it
# onto a pin puts its M5 via landing into the partition's obstruction beside the pin, so the top is
# kept off that track. The obstruction is one wire wide, or it would also take the corridor's last
# track by the wide-metal spacing.
set m6 [[ord::get_db_tech] findLayer M6]
foreach partition [macros_matching *u_antenna_*] {
  set box [$partition getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + round(0.032 * $dbu)}]
}

# M2 to M4 over a partition are its own. Its abstract leaves a sliver inside the outline open, where
# a top wire ran up M3 0.17 um inside u_antenna_2's east edge and met the partition's own M3 corner
# to corner (M3.S.6 in the sign-off deck, run grade-10), so those layers are closed over the outline.
foreach partition [macros_matching *u_antenna_*] {
  set box [$partition getBBox]
  foreach name {M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) $::env(TOP_ROUTING_ADJUSTMENT)
set reports $::env(RESULTS)/reports
file mkdir $reports
global_route -congestion_report_file $reports/13_global_route_congestion.rpt -verbose

# repair on global routes, then the touched nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

# cfg_clk trimmed to clk on global routes, where the leaf wires come out longer than placed
set parasitics {estimate_parasitics -global_routing}
set line [chain_end {^cfg_clk_delay}]
set loads [input_pins $line]
lassign [[[lindex $loads 0] getInst] getLocation] x y
balance $line $loads crossing_clk crossing_config $::env(CLOCK_DELAY_BUFFER) [lrepeat 8 [list $x $y]] cfg_clk_delay_trim
set_dont_touch [get_cells cfg_clk_delay_trim*]

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(ROUTE_HOLD_MARGIN)
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_hold $::env(ROUTE_HOLD_MARGIN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_connect
apply_padding
detailed_placement
set clock_nets [upper_clock_nets {clk cfg_clk}]
keep_to_layers $clock_nets $::env(TOP_CLOCK_LAYERS)
global_route -end_incremental -congestion_report_file $reports/13_global_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_guides $clock_nets $::env(TOP_CLOCK_LAYERS) $reports/13_global_route_clock_guides.rpt

foreach scene {slow fast} {
  report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/13_global_route_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/13_global_route_hold_$scene.rpt
}
report_worst_slack -max -digits 1 > $reports/13_global_route_summary.rpt
report_worst_slack -min -digits 1 >> $reports/13_global_route_summary.rpt
report_tns -digits 1 >> $reports/13_global_route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/13_global_route_summary.rpt
report_design_area >> $reports/13_global_route_summary.rpt

read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set summary [open $reports/13_global_route_summary.rpt a]
puts $summary "shift mode:"
close $summary
report_worst_slack -min -digits 1 >> $reports/13_global_route_summary.rpt

save_stage
