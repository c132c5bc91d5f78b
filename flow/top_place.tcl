source $::env(FLOW_DIR)/load.tcl
read_liberty $::env(PARTITION_LIB)

# buffers and inverters behind a net, at any depth
proc buffers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend found [$inst getName]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

# groups of at most size loads, halving the longer side at the median
proc split_loads {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]]
}

apply_padding
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design

# mission mode first
# The scan enable misses by far under its port budget and would end the repair early, so the
# functional paths are repaired first with it held low.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -setup
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

# scan enable tree
# The placer and the repair string the scan enable through chains of buffers some ten deep, so its
# buffers are taken out and a tree is built by halving the loads, leaves near their flops.
set root [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set chained [buffers_behind $root]
if {[llength $chained]} { remove_buffers [get_cells $chained] }
set loads {}
foreach iterm [$root getITerms] {
  set box [$iterm getBBox]
  lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set level 0
while {[llength $loads] > $::env(SCAN_TREE_ROOT_LOADS)} {
  set master [[ord::get_db] findMaster [expr {$level ? $::env(SCAN_TREE_BRANCH) : $::env(SCAN_TREE_LEAF)}]]
  set next {}
  foreach group [split_loads $loads [expr {$level ? $::env(SCAN_TREE_BRANCH_LOADS) : $::env(SCAN_TREE_LEAF_LOADS)}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set name "scan_enable_tree_${level}_[llength $next]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    [$buffer findITerm A] connect $root
    lappend next [list $x $y [$buffer findITerm A]]
  }
  puts "scan enable tree: [llength $next] buffers at level $level"
  set loads $next
  incr level
}
global_connect
estimate_parasitics -placement
repair_design

# Only the tree may change here, so every other cell is held. The partitions' scan_en pins need
# the enable by about 570 ps, which the port's 452 ps budget leaves out of reach, so the repair
# passes them by instead of stopping on them early. Both holds are lifted after the repair.
set tree {}
foreach name [buffers_behind $root] { dict set tree $name 1 }
set held {}
foreach cell [get_cells *] {
  if {![dict exists $tree [get_full_name $cell]]} { lappend held $cell }
}
set_dont_touch $held
set_false_path -to [get_pins u_antenna_*/$::env(SCAN_ENABLE_PORT)]
repair_timing -setup
unset_path_exceptions -to [get_pins u_antenna_*/$::env(SCAN_ENABLE_PORT)]
unset_dont_touch $held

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

# mission mode, scan enable low
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $reports/10_place_setup_mission.rpt
set summary [open $reports/10_place_summary.rpt a]
puts $summary "mission mode, scan enable low:"
close $summary
report_wns -digits 1 >> $reports/10_place_summary.rpt
report_tns -digits 1 >> $reports/10_place_summary.rpt
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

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
