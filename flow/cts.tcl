source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl

apply_padding

proc row_spot {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2000)}]
    set py [$box yMin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  lrange $best 1 2
}
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)

# The builder would give the memories a tree of their own, clocked far ahead of the registers, so
# each memory's clock gate is taken off the port net here and hung on the finished tree below. The
# gate drives the memory's clock pin alone, from beside it, in a size that keeps the pin's slew in
# the memory's table (MACRO_CLOCK_GATE).
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set macro_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set gate [memory_gate $pin $clock_net]
  set box [$pin getBBox]
  lassign [row_spot [$box xMin] [$box yMin]] x y
  $gate swapMaster [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gate_pin [$gate findITerm CLK]
  $gate_pin disconnect
  lappend macro_pins $pin
  lappend gate_pins $gate_pin
}

# The tree's nets carry no non-default rule. The router took those with the builder's double-spacing
# rule off the clock layers, to M4 and M5, whatever set_routing_layers -clock asked.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) -max_skew $::env(CLOCK_MAX_SKEW) \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers' mean latency at the slow corner, the memories' aim ahead of it
set ::clock_tree_built 1
set register_mean [mean_clock_arrival clk slow]
set macro_aim [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Each memory is aimed MACRO_CLOCK_LEAD ahead of the mean clock of the registers that write it, which
# its 50 ps hold time asks for. Its gate is fed through a chain of repeaters on the row spots along
# the straight way to the memory's clock pin, and the repeater count that brings the memory's pin,
# behind the gate, closest to the aim is kept: the gate's clock pin is aimed at the memory's target
# less the gate's own delay. A single buffer fed from a tree net near the root left the long wire to the northern
# memories unbuffered, and those came 15 to 45 ps after the registers instead of ahead of them.

# The chains start at buffers of their own beside the tree's root, fed from the clock port, so that
# their long wires load neither the port's net nor the registers' tree. The west and east memories
# have a root each: one root for all nine chains came 15 to 30 ps late on every memory once all the
# chains were on it (run power-1).
set tree_root ""
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { set tree_root [$iterm getInst] }
}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set root_nets {}
foreach side {west east} offset {1 2} {
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] clkbuf_macro_root_$side]
  lassign [$tree_root getLocation] x y
  $root setLocation $x [expr {$y + $offset * [[$tree_root getMaster] getHeight]}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock_net
  set net [odb::dbNet_create $block clknet_macro_root_$side]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  dict set root_nets $side [list $net [$root getLocation] [$root findITerm Y]]
}
estimate_parasitics -placement
proc memory_side {pin} {
  expr {[[$pin getBBox] xMin] < $::die_middle ? "west" : "east"}
}
foreach side {west east} {
  lassign [dict get $root_nets $side] net from output
  dict set root_nets $side [list $net $from [pin_arrival $output]]
  puts "macro clocks: register mean [format %.1f $register_mean] ps, $side memory root at [format %.1f [pin_arrival $output]] ps"
}

proc writer_mean {pin} {
  set inst [[$pin getInst] getName]
  set total 0.0
  set count 0
  foreach start [get_fanin -to [get_pins $inst/*_in*] -startpoints_only -flat] {
    if {![string match */CLK [get_full_name $start]]} continue
    set total [expr {$total + [get_property $start arrival_max_rise]}]
    incr count
  }
  if {$count == 0} { error "macro clocks: no register writes $inst" }
  expr {$total / $count}
}


set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
proc repeaters {name source from to count} {
  set block [ord::get_db_block]
  set net $source
  lassign $from x0 y0
  lassign $to x1 y1
  for {set step 1} {$step <= $count} {incr step} {
    lassign [row_spot [expr {round($x0 + ($x1 - $x0) * $step / double($count))}] \
      [expr {round($y0 + ($y1 - $y0) * $step / double($count))}]] x y
    set buffer [odb::dbInst_create $block $::buffer_master ${name}_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${step}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  return $net
}
proc remove_repeaters {name count} {
  set block [ord::get_db_block]
  for {set step 1} {$step <= $count} {incr step} {
    odb::dbNet_destroy [$block findNet ${name}_${step}_out]
    odb::dbInst_destroy [$block findInst ${name}_$step]
  }
}

set step_length [expr {$::env(MACRO_CLOCK_STEP) * $dbu}]
# Each memory is judged with the chains of those before it in place, which load the memory root,
# and a second round judges every memory again with all the others in place.
set chain_counts {}
foreach round {1 2} {
  foreach pin $macro_pins gate_pin $gate_pins {
    set box [$pin getBBox]
    set target [row_spot [$box xMin] [$box yMin]]
    set aim [expr {[writer_mean $pin] - $::env(MACRO_CLOCK_LEAD)}]
    set name [[$pin getInst] getName]
    regsub -all {[^A-Za-z0-9]+} $name _ name
    set name clkbuf_macro_$name
    if {[dict exists $chain_counts $name]} {
      $gate_pin disconnect
      remove_repeaters $name [dict get $chain_counts $name]
    }
    set ranked {}
    foreach candidate [list [dict get $root_nets [memory_side $pin]]] {
      lassign $candidate net from arrival
      if {$arrival > $aim - 15} continue
      lassign $from x y
      lappend ranked [list [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}] $net $from]
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
      lassign $candidate distance net from
      set fewest [expr {max(1, int(ceil($distance / (2.0 * $step_length))))}]
      for {set count $fewest} {$count <= $fewest + 3} {incr count} {
        $gate_pin connect [repeaters $name $net $from $target $count]
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival $pin] - $aim)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $from $count] }
        $gate_pin disconnect
        remove_repeaters $name $count
      }
    }
    if {$best eq ""} { error "macro clocks: the memory root is not ahead of [format %.1f $aim] ps for [[$pin getInst] getName]" }
    lassign $best miss net from count
    $gate_pin connect [repeaters $name $net $from $target $count]
    dict set chain_counts $name $count
    puts "macro clocks: round $round, [[$pin getInst] getName] aimed at [format %.1f $aim] ps from [$net getName] through $count repeaters,\
      [format %.1f $miss] ps off"
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/scan_order.tcl

# tree figures
set reports $::env(RESULTS)/reports
file mkdir $reports
set summary [open $reports/11_cts_clock.rpt w]
foreach scene {slow fast} {
  set register_mean [mean_clock_arrival clk $scene]
  puts $summary [format "%s: register mean latency %.1f ps" $scene $register_mean]
  foreach pin $macro_pins {
    set name [[$pin getInst] getName]/clk
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$scene eq "fast"} { set arrival [get_property [get_pins $name] arrival_min_rise] }
    puts $summary [format "%s: %s at %.1f ps, %.1f ps ahead" $scene $name $arrival [expr {$register_mean - $arrival}]]
  }
}
close $summary
report_cts -out_file $reports/11_cts_tree.rpt
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 >> $reports/11_cts_clock.rpt
  report_clock_skew -scenes $scene -digits 1 >> $reports/11_cts_clock.rpt
}

save_stage
