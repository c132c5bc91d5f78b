source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_clock.tcl

# Netlist readers refuse a net and an instance of one name, as the scan enable tree has them.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
    incr renamed
  }
}
puts "nets renamed off their instances' names: $renamed"

apply_padding
set_wire_rc -clock -layers {M6 M7}
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set ::clock_tree_built 1

# The partitions hang on the trunk built below, and the memories on the finished register tree,
# so their clock pins are taken off the port net while the builder runs.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set memory_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  if {[[$inst getMaster] getName] eq "antenna_partition"} {
    if {[$pin getNet] ne $clock_net} continue
    lappend partition_pins $pin
    $pin disconnect
  } else {
    # a memory's clock gate drives its clock pin alone, from beside it, in a size that keeps the
    # pin's slew in the memory's table
    set gate [memory_gate $pin $clock_net]
    set box [$pin getBBox]
    $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
    $gate setLocation [expr {[$box xMax] + round(4.0 * $dbu)}] [$box yMin]
    $gate setPlacementStatus PLACED
    set gate_pin [$gate findITerm CLK]
    $gate_pin disconnect
    lappend memory_pins $pin
    lappend gate_pins $gate_pin
  }
}
set partition_pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partition_pins]

# register trees of both clocks
# The tree's nets carry no non-default rule. The router took those with the builder's double-spacing
# rule off the clock layers, to M4 and M5, whatever set_routing_layers -clock asked.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(TOP_CLOCK_BUFFERS) -max_skew $::env(TOP_CLOCK_MAX_SKEW) \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# trunk from the corner pin east along the corridor
# The root sits at the pin. Repeaters run at equal steps to the corridor's midpoint, which then
# splits twice, so that each partition's pin is the same length of wire from the root.
set corridor [[[lindex $partition_pins 0] getInst] getBBox]
set corridor_top [$corridor yMin]
set trunk_y [expr {$corridor_top / 2}]
set pin_y [expr {$corridor_top - round(3.0 * $dbu)}]
set port_box [[$block findBTerm clk] getBBox]
set tree_roots [input_pins $clock_net]
set root_x [expr {[$port_box xMax] + round(2.0 * $dbu)}]
set trunk_root [place_buffer clk_trunk_root $::env(CLOCK_TRUNK_BUFFER) $root_x [expr {round(2.0 * $dbu)}] $clock_net]
set pin_x [lmap pin $partition_pins { expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2} }]
set middle [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
set steps [expr {int(ceil(($middle - $root_x) / double($::env(CLOCK_TRUNK_STEP) * $dbu)))}]
set net $trunk_root
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$root_x + ($middle - $root_x) * $step / $steps}]
  set net [place_buffer clk_trunk_$step $::env(CLOCK_TRUNK_BUFFER) $x $trunk_y $net]
}
set trunk_middle $net
foreach side {west east} pair {{0 1} {2 3}} {
  lassign $pair first second
  set x [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}]
  set branch [place_buffer clk_trunk_$side $::env(CLOCK_TRUNK_BUFFER) $x $trunk_y $trunk_middle]
  foreach index $pair {
    set net [place_buffer clk_trunk_partition_$index $::env(CLOCK_TRUNK_BUFFER) [lindex $pin_x $index] $pin_y $branch]
    [lindex $partition_pins $index] connect $net
  }
}

# the register tree on a branch off the root
set register_branch [odb::dbNet_create $block clk_registers_out]
$register_branch setSigType CLOCK
move_loads $tree_roots $register_branch
set branch_inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] clk_registers_root]
lassign [[[lindex $tree_roots 0] getInst] getLocation] x y
$branch_inst setLocation $x $y
$branch_inst setPlacementStatus PLACED
[$branch_inst findITerm A] connect $trunk_root
[$branch_inst findITerm Y] connect $register_branch
estimate_parasitics -placement

# The top's registers are clocked at the partitions' own mean register latency behind their pins.
# Whichever of the two is earlier is delayed.
lassign [[[lindex $tree_roots 0] getInst] getLocation] x y
set places [lrepeat 16 [list [expr {$x - round(2.0 * $dbu)}] $y]]
if {[partition_registers slow] > [top_registers slow]} {
  balance $register_branch [input_pins $register_branch] partition_registers top_registers $::env(CLOCK_DELAY_BUFFER) \
    $places clk_delay_registers
} else {
  # the delay cells stand at the trunk's first repeater, so that the weak cells drive no long wire
  set trunk_first [$block findInst clk_trunk_1]
  lassign [$trunk_first getLocation] first_x first_y
  balance $trunk_root [list [$trunk_first findITerm A]] top_registers partition_registers $::env(CLOCK_DELAY_BUFFER) \
    [lrepeat 16 [list [expr {$first_x - round(4.0 * $dbu)}] $first_y]] clk_delay_trunk
}

# cfg_clk's registers at the crossings aimed at the clk registers they meet there
# The delay line is made of the trunk's cells and long wires, as the clk tree is, so that the two
# keep in step from corner to corner. Its stages run up and down the west column.
set config_net [[$block findBTerm cfg_clk] getNet]
set config_box [[$block findBTerm cfg_clk] getBBox]
set die [$block getDieArea]
# Each stage spans half the column's height. With full-height stages the line's wires gave it a
# smaller change from SS to FF than the tree's (22% against 30%), and cfg_clk came 28 ps after clk
# at FF with 11 ps at SS (run power-1).
set south [expr {round(4.0 * $dbu)}]
set north [expr {[$die yMax] - round(8.0 * $dbu)}]
set middle [expr {($south + $north) / 2}]
set places {}
for {set stage 0} {$stage < 32} {incr stage} {
  set x [expr {[$config_box xMax] + round((20.0 + 2.0 * $stage) * $dbu)}]
  set y [lindex [list $south $middle $north $middle] [expr {$stage % 4}]]
  lappend places [list $x $y]
}
set loads [input_pins $config_net]
balance $config_net $loads crossing_clk crossing_config $::env(CLOCK_TRUNK_BUFFER) $places cfg_clk_delay
set line [[lindex $loads 0] getNet]
lassign [[[lindex $loads 0] getInst] getLocation] x y
balance $line $loads crossing_clk crossing_config $::env(CLOCK_DELAY_BUFFER) [lrepeat 8 [list $x $y]] cfg_clk_delay_fine

# memories
# Each memory's gate, beside its clock pin, is fed from the nearby tree net of clk that brings the
# memory's pin, behind the gate, closest to a little ahead of the registers, which leaves hold
# margin into it: the gate's clock pin is aimed at the memory's target less the gate's own delay.
# The memories are all on clk, so a buffer of cfg_clk's tree, however near, is no candidate.

# the port that a tree buffer is fed from through buffers and inverters; a clock gate on the way
# makes it no candidate, since the memory would stop with the gated registers
proc tree_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inst $driver
  }
  return ""
}

set register_mean [mean_clock_arrival clk slow]
set macro_aim [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
set reach [expr {round(100.0 * $dbu)}]
foreach pin $memory_pins gate_pin $gate_pins {
  set box [$pin getBBox]
  set candidates {}
  for {set limit $reach} {![llength $candidates] && $limit < 4 * $reach} {incr limit $reach} {
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]]} continue
      if {[tree_port $inst] ne "clk"} continue
      lassign [$inst getLocation] x y
      if {abs($x - [$box xMax]) + abs($y - [$box yMin]) > $limit} continue
      set arrival [arrival [get_pins [$inst getName]/Y] slow]
      if {$arrival > $macro_aim - 10} continue
      lappend candidates [list $arrival $inst]
    }
  }
  set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 7]
  set name [[$pin getInst] getName]
  if {![llength $candidates]} { error "memory clocks: no tree net near $name" }
  set best ""
  foreach candidate $candidates {
    set net [[[lindex $candidate 1] findITerm Y] getNet]
    $gate_pin connect $net
    estimate_parasitics -placement
    set miss [expr {abs([arrival [get_pins $name/clk] slow] - $macro_aim)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net [lindex $candidate 1]] }
    $gate_pin disconnect
  }
  lassign $best miss net driver
  $gate_pin connect $net
  if {[tree_port $driver] ne "clk"} { error "memory clocks: $name is not on clk's tree" }
  puts "memory clocks: $name through [[$gate_pin getInst] getName] from [$net getName], [format %.1f $miss] ps off the aim"
}

global_connect
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/scan_order.tcl

# trunk and delay cells kept as built through the repairs
set kept {}
foreach inst [$block getInsts] {
  if {[regexp {^(clk_trunk|clk_registers_root|clk_delay|cfg_clk_delay)} [$inst getName]]} { lappend kept [$inst getName] }
}
set_dont_touch [get_cells $kept]

# tree figures at both corners
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(RESULTS)/reports
file mkdir $reports
set summary [open $reports/11_clock_tree.rpt w]
foreach scene {slow fast} {
  set clk_mean [mean_clock_arrival clk $scene]
  set config_mean [mean_clock_arrival cfg_clk $scene]
  puts $summary [format "%s: clk register mean %.1f ps, cfg_clk register mean %.1f ps, offset %.1f ps" \
    $scene $clk_mean $config_mean [expr {$config_mean - $clk_mean}]]
  foreach pin [concat $partition_pins $memory_pins] {
    set name [[$pin getInst] getName]/clk
    puts $summary [format "%s: %s at %.1f ps" $scene $name [arrival [get_pins $name] $scene]]
  }
}
puts $summary "buffers: [llength $kept] on the trunk and in delay chains"
close $summary
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $reports/11_clock_tree.rpt
  report_clock_skew -scenes $scene -digits 1 >> $reports/11_clock_tree.rpt
}
report_cts -out_file $reports/11_clock_tree_builder.rpt

save_stage
