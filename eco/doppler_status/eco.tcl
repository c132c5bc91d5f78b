source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
set log [open $reports/17_eco.txt w]

# registers of the frozen layout by their netlist names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name in the frozen layout" }
  return [dict get $::registers $name]
}

proc output_net {name} {
  return [[[register $name] findITerm QN] getNet]
}

# the patched synthesis names the new registers; each one is created here under that name
set added_registers {}
set netlist [open $::env(ECO_NETLIST)]
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s*(DFF\w+)\s+\\(\S+)\s+\(} $line -> master name]} continue
  set key [regsub {\$.*} $name {}]
  if {![dict exists $registers $key]} { dict set added_registers $key [list $master $name] }
}
close $netlist
puts $log "registers in the patched synthesis and not in the frozen layout: [dict size $added_registers]"

set added_cells {}
set changed_nets {}

proc touch {net} {
  if {$net ni $::changed_nets} { lappend ::changed_nets $net }
}

proc library_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}

# a cell placed at a point beside what it drives; legalization moves only the new cells
proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [library_master $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one gate whose inputs are the given nets, by pin order
proc gate {master name pins nets x y} {
  set inst [new_cell $master $name $x $y]
  foreach pin $pins net $nets { connect $inst $pin $net }
  set output [new_net ${name}_out]
  connect $inst Y $output
  return $output
}

# a new scan flop of the patched register's name, its data input on a new net
proc new_register {key x y} {
  lassign [dict get $::added_registers $key] master name
  set inst [new_cell [scan_twin $master] [string map {[ \\[ ] \\]} $name] $x $y]
  set output [new_net [string map {. _ [ _ ] {}} $key]_qn]
  connect $inst QN $output
  return $inst
}

set bits [concat [lmap i {0 1 2 3 4 5 6} { list $i index $i }] [lmap i {0 1 2 3 4 5 6 7 8 9 10 11} { list [expr {16 + $i}] gain $i }] \
  [list {31 updated {}}]]

global_route -start_incremental

# update view in the clk domain: u[7:1] and g0 taken together when the estimator leaves its lookup
# state, reset with the core (load = reset released and update ends, hold = reset released otherwise)
set state_0 [output_net u_doppler_estimator.state\[0\]]
set state_1 [output_net u_doppler_estimator.state\[1\]]
set lookup_done [output_net u_leakage_lookup.lookup_done]
set core_reset [output_net u_reset_sync_core.rst_n_sync]
lassign [centre [register u_doppler_estimator.lookup_index\[0\]]] x y
set update_end [gate NOR3x1_ASAP7_75t_L eco_doppler_update_end {A B C} [list $state_0 $state_1 $lookup_done] $x $y]
set no_load [gate OR4x1_ASAP7_75t_L eco_doppler_no_load {A B C D} [list $core_reset $state_0 $state_1 $lookup_done] $x $y]
set no_hold [gate OR2x2_ASAP7_75t_L eco_doppler_no_hold {A B} [list $core_reset $update_end] $x $y]

set view {}
set sample_of {}
foreach bit $bits {
  lassign $bit position field index
  if {$field eq "updated"} {
    set key u_doppler_estimator.updated
    set anchor [register u_doppler_estimator.lookup_index\[6\]]
  } else {
    set key u_doppler_estimator.last_$field\[$index\]
    set anchor [register u_doppler_estimator.lookup_$field\[$index\]]
  }
  lassign [centre $anchor] x y
  set flop [new_register $key $x $y]
  set own [[$flop findITerm QN] getNet]
  set name eco_doppler_view_$position
  if {$field eq "updated"} {
    set next [gate OAI21x1_ASAP7_75t_L $name {A1 A2 B} [list $no_hold $own $no_load] $x $y]
  } else {
    set source [[$anchor findITerm QN] getNet]
    set next [gate OAI22x1_ASAP7_75t_L $name {A1 A2 B1 B2} [list $no_load $source $no_hold $own] $x $y]
  }
  connect $flop D $next
  dict set view $position $flop
}

# decode of word 5 (0x014) from the address registers' inverted outputs; a read that is issued
# (address held, no response pending) and a write that commits are qualified by their channel state
proc word_5_absent {prefix valid_terms inverted_valid name x y} {
  set ones [lmap bit {5 6 7 8 9} { output_net $prefix\[$bit\] }]
  set upper [gate AND5x1_ASAP7_75t_L ${name}_upper {A B C D E} $ones $x $y]
  set ones [lmap bit {10 11 12 13 14} { output_net $prefix\[$bit\] }]
  set middle [gate AND5x1_ASAP7_75t_L ${name}_middle {A B C D E} $ones $x $y]
  set lower [gate AND3x1_ASAP7_75t_L ${name}_lower {A B C} [list [output_net $prefix\[15\]] [output_net $prefix\[3\]] $inverted_valid] $x $y]
  set match [gate NAND3x1_ASAP7_75t_L ${name}_match {A B C} [list $upper $middle $lower] $x $y]
  set terms [concat $valid_terms [list [output_net $prefix\[2\]] [output_net $prefix\[4\]] $match]]
  set master [expr {[llength $terms] == 4 ? "OR4x1_ASAP7_75t_L" : "OR5x1_ASAP7_75t_L"}]
  return [gate $master $name [lrange {A B C D E} 0 [llength $terms]-1] $terms $x $y]
}

# read of DOPPLER: the clk view sampled at every cfg_clk edge, as the STATUS bits are
lassign [centre [register u_axi_lite_slave.read_addr\[2\]]] x y
set no_doppler_read [word_5_absent u_axi_lite_slave.read_addr [list [output_net u_axi_lite_slave.ar_held]] \
  [output_net u_axi_lite_slave.axi_rvalid] eco_doppler_no_read $x $y]

foreach bit $bits {
  lassign $bit position field index
  if {$field eq "updated"} {
    set key u_config_registers.status_updated
  } else {
    set key u_config_registers.status_$field\[$index\]
  }

  # The read data register holds unless a read is issued, so its next state gains (DOPPLER read &
  # sample) by an OR, since its old read data is 0 for word 5. Where it takes read_valid & read_data
  # through an inverter into the B input of an AO21, the inverter's input is ANDed with (no DOPPLER
  # read | sample low) instead, which needs one cell where the OR needs two.
  set data [register u_axi_lite_slave.axi_rdata\[$position\]]
  set next [[$data findITerm D] getNet]
  set driver [[$next getFirstOutput] getInst]
  set inverter NULL
  if {[string match AO21x* [[$driver getMaster] getName]]} {
    set selected [[$driver findITerm B] getNet]
    set candidate [[$selected getFirstOutput] getInst]
    if {[string match INVx* [[$candidate getMaster] getName]] && [llength [$selected getITerms]] == 2} { set inverter $candidate }
  }
  lassign [centre [expr {$inverter eq "NULL" ? $data : $inverter}]] x y
  set sample [new_register $key $x $y]
  dict set sample_of $position $sample
  set sample_low [[$sample findITerm QN] getNet]
  if {$inverter ne "NULL"} {
    set data_low [[$inverter findITerm A] getNet]
    set gated [gate OA21x2_ASAP7_75t_L eco_doppler_read_$position {A1 A2 B} [list $no_doppler_read $sample_low $data_low] $x $y]
    connect $inverter A $gated
  } else {
    set taken [gate NOR2x1_ASAP7_75t_L eco_doppler_read_$position {A B} [list $no_doppler_read $sample_low] $x $y]
    set merged [gate OR2x2_ASAP7_75t_L eco_doppler_merge_$position {A B} [list $next $taken] $x $y]
    connect $data D $merged
  }

  # the sample takes the view's true value
  set view_flop [dict get $view $position]
  set view_high [gate INVx1_ASAP7_75t_L eco_doppler_cross_$position {A} [list [[$view_flop findITerm QN] getNet]] $x $y]
  connect $sample D $view_high
}

# 0x014 answers OKAY: the error bit of a DOPPLER read, and of a write to it, is cleared
proc clear_on {register_name condition name} {
  set inst [register $register_name]
  set iterm [$inst findITerm D]
  set next [$iterm getNet]
  lassign [centre $inst] x y
  set cleared [gate AND2x2_ASAP7_75t_L $name {A B} [list $next $condition] $x $y]
  connect $inst D $cleared
}
clear_on u_axi_lite_slave.axi_rresp\[1\] $no_doppler_read eco_doppler_read_okay

lassign [centre [register u_axi_lite_slave.axi_bresp\[1\]]] x y
set no_doppler_write [word_5_absent u_axi_lite_slave.write_addr \
  [list [output_net u_axi_lite_slave.aw_held] [output_net u_axi_lite_slave.w_held]] \
  [output_net u_axi_lite_slave.axi_bvalid] eco_doppler_no_write $x $y]
clear_on u_axi_lite_slave.axi_bresp\[1\] $no_doppler_write eco_doppler_write_okay


# clock and scan enable of the nearest register of the same clock
dict for {position flop} $view {
  if {$position == 31} {
    set anchor [register u_doppler_estimator.lookup_index\[6\]]
  } elseif {$position < 16} {
    set anchor [register u_doppler_estimator.lookup_index\[$position\]]
  } else {
    set anchor [register u_doppler_estimator.lookup_gain\[[expr {$position - 16}]\]]
  }
  connect $flop CLK [[$anchor findITerm CLK] getNet]
  connect $flop SE [[$anchor findITerm SE] getNet]
}
dict for {position flop} $sample_of {
  set anchor [register u_axi_lite_slave.axi_rdata\[$position\]]
  connect $flop CLK [[$anchor findITerm CLK] getNet]
  connect $flop SE [[$anchor findITerm SE] getNet]
}
set samples [dict values $sample_of]

# new cells into free sites, every other cell held where it is
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {$inst in $added_cells} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set held $inst $status
    $inst setPlacementStatus LOCKED
  }
}
apply_padding
detailed_placement
dict for {inst status} $held { $inst setPlacementStatus $status }
check_placement -verbose

# Each group joins the chain of its clock at the register nearest to it: the group is threaded in
# order of distance from there, and the register that followed takes the group's last output.
proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc stitch {group candidates} {
  set best {}
  foreach candidate $candidates {
    set follower {}
    foreach iterm [[[$candidate findITerm QN] getNet] getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend follower $iterm }
    }
    if {[llength $follower] != 1} continue
    set length [distance $candidate [lindex $group 0]]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $candidate [lindex $follower 0]] }
  }
  if {$best eq ""} { error "eco: no chain register with one follower among [llength $candidates] candidates" }
  lassign $best length previous follower

  set order {}
  set left $group
  set last $previous
  while {[llength $left]} {
    set next [lindex [lsort -real -index 0 [lmap flop $left { list [distance $last $flop] $flop }]] 0 1]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set last $next
  }
  set input [[$previous findITerm QN] getNet]
  foreach flop $order {
    connect $flop SI $input
    set input [[$flop findITerm QN] getNet]
  }
  set follower_inst [$follower getInst]
  connect $follower_inst SI $input
  puts $::log "chain: [llength $order] registers after [$previous getName], before [$follower_inst getName]"
}

proc same_clock {inst} {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  foreach candidate [dict values $::registers] {
    set clock [[$candidate findITerm CLK] getNet]
    if {$clock eq "NULL" || [$candidate findITerm SI] eq "NULL"} continue
    if {[string match *cfg_clk* [$clock getName]] == [string match *cfg_clk* [$net getName]]} { lappend found $candidate }
  }
  return $found
}
stitch [dict values $view] [same_clock [lindex [dict values $view] 0]]
stitch $samples [same_clock [lindex $samples 0]]

puts $log "cells added: [llength $added_cells]"
foreach inst $added_cells {
  lassign [centre $inst] x y
  puts $log [format "  %-50s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the nets whose pins changed are routed again, the rest keep their wires
set rerouted 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $log "nets touched: [llength $changed_nets], wires taken up: $rerouted"
global_connect
keep_to_layers [upper_clock_nets {clk cfg_clk}] $::env(TOP_CLOCK_LAYERS)
global_route -end_incremental
detailed_route -output_drc $reports/17_eco_drc.rpt -droute_end_iter 64 -verbose 1
close $log

save_stage
