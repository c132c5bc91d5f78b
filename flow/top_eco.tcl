source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_clock.tcl

# Hold and the clock offsets are read on the sign-off extraction of the routed layout, since this
# tool's own extraction gives the trees about a third less delay.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
read_spef $::env(ROUTED_SPEF)
set parasitics {}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental

# cfg_clk trimmed to clk once more, on the extracted trees
shorten {^cfg_clk_delay} {^cfg_clk_delay_(fine|trim)} crossing_clk crossing_config
set line [chain_end {^cfg_clk_delay}]
set loads [input_pins $line]
lassign [[[lindex $loads 0] getInst] getLocation] x y
balance $line $loads crossing_clk crossing_config $::env(CLOCK_DELAY_BUFFER) [lrepeat 4 [list $x $y]] cfg_clk_delay_extracted
set trimmed [get_cells -quiet cfg_clk_delay_extracted*]
if {[llength $trimmed]} { set_dont_touch $trimmed }
resize_end {^cfg_clk_delay} {^cfg_clk_delay_(fine|trim|extracted)} $::env(CLOCK_TRIM_BUFFERS) crossing_clk crossing_config

# The flat check counts the partitions' registers in the clk outputs' mean clock, which at FF came
# out later than the top's own, so a scan output beside its last flop missed hold by 4 ps flat while
# it passed alone (a top register reads about 35 ps earlier against the flat mean at FF); the clk
# outputs get TOP_PORT_HOLD_MARGIN more hold here.
proc pad_output_hold {} {
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match axi_* $name] || $name eq "scan_out\[37\]"} continue
    lappend outputs $port
  }
  set_output_delay {*}[at_mean_arrival clk] -min -$::env(TOP_PORT_HOLD_MARGIN) $outputs
}

# Hold cells that earlier stages put on paths now short of setup are taken out where hold, on this
# extraction, keeps the cell's own fast delay plus a margin: the estimates of the placement and
# global route stages read hold worse than the routed wires do, and on the eq_ready fanout three such
# cells took 97 ps of setup. The mission mode judges each cell; the shift mode's hold repair below
# puts back any that the shift paths need.
proc hold_slack {pin} {
  return [get_property $pin slack_min]
}
pad_output_hold
set removed 0
set cells {}
foreach inst [get_cells -quiet hold*] {
  if {![string match HB* [get_property [get_lib_cells -of_objects $inst] name]]} continue
  set output [get_pins [get_full_name $inst]/Y]
  set setup [get_property $output slack_max]
  if {$setup < $::env(HOLD_RECOVERY_BELOW)} { lappend cells [list [get_full_name $inst] $setup] }
}
foreach entry [lsort -real -index 1 $cells] {
  set name [lindex $entry 0]
  set output [get_pins $name/Y]
  set delay [expr {[get_property $output arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  if {[get_property $output slack_max] >= $::env(HOLD_RECOVERY_BELOW)} continue
  if {[hold_slack $output] - $delay < $::env(HOLD_RECOVERY_MARGIN)} continue
  if {[llength [get_cells -quiet $name]] != 1} { error "hold recovery: $name not found" }
  remove_buffers $name
  incr removed
}
puts "hold recovery: $removed of [llength $cells] hold cells on paths under $::env(HOLD_RECOVERY_BELOW) ps taken out"

# A buffer ahead of a removed cell can be left driving nothing; spares have open outputs by design.
set dangling 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  incr dangling
}
puts "hold recovery: $dangling buffers driving nothing taken out"

# setup first, with a margin for the rerouted wires, so that the hold cells that follow go where
# setup leaves room; a hold cell on an input path otherwise took the last picoseconds of setup
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
pad_output_hold
repair_hold $::env(ECO_HOLD_MARGIN)
# In the shift mode the scan flops take their scan inputs, so the shift repair is kept to the scan
# paths: the paths into D pins have the functional mode's clocks and hold budgets, and are repaired
# there. On this stage's extraction the new nets of the setup repair carry no wires, and the shift
# repair put a hold cell on eq_ready that took 21.8 ps of setup at SS and left 38.7 ps of hold at FF
# once routed (run power-2).
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
pad_output_hold
set data_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -data_pins]] {
  if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
}
set_false_path -hold -to $data_pins
repair_hold $::env(ECO_HOLD_MARGIN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_connect
apply_padding
detailed_placement
keep_to_layers [upper_clock_nets {clk cfg_clk}] $::env(TOP_CLOCK_LAYERS)
global_route -end_incremental

set reports $::env(RESULTS)/reports
detailed_route -output_drc $reports/15_extracted_eco_drc.rpt -droute_end_iter 64 -verbose 1

# a second call with another seed goes on from the wires of the first, around the new hold cells
detailed_route -output_drc $reports/15_extracted_eco_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed 7

# The signal nets that the router's markers name are taken up and routed again on their guides,
# once or twice, so that they can find another way past the crowded corridor cells. A round that
# leaves more markers than it found ends the rounds.
proc marked_nets {report} {
  set names {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {srcs:(.*)} $line -> sources]} continue
    incr count
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  close $file
  return [list $count $names]
}
for {set round 1} {$round <= 2} {incr round} {
  lassign [marked_nets $reports/15_extracted_eco_drc.rpt] before names
  if {![llength $names]} break
  global_route -start_incremental
  set taken 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/15_extracted_eco_drc.rpt -droute_end_iter 64 -verbose 1 -or_seed [expr {7 + $round}]
  set after [lindex [marked_nets $reports/15_extracted_eco_drc.rpt] 0]
  puts "eco: round $round, $before markers on [llength $names] nets, $taken nets routed again, $after markers left"
  if {$after >= $before} break
}

save_stage
