# Scan chains restitched in clock tree order, once the tree stands. A scan path has no logic, so it
# meets hold only where launch and capture share most of their clock path: on one leaf buffer the
# derates leave a few picoseconds, across two branches of the tree up to 35 ps, and the chains
# stitched from placement stripes then needed three hold buffers for each flop.

proc clock_cell {inst} {
  regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc late_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} { return $arrival }
    }
  }
  return 0
}

# flops of one leaf net, each next to the one before
proc nearest_walk {flops start} {
  set order {}
  lassign $start x y
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [$flop getLocation] x y
  }
  return $order
}

# Depth first through the tree: the flops of a net, then its branches, the latest branch first, so
# that a chain steps from a later clock to an earlier one wherever it changes leaf.
proc tree_order {net start} {
  upvar $start position
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
    } elseif {[clock_cell $inst]} {
      lappend branches [list [late_arrival $inst] $inst]
    }
  }
  set order [nearest_walk $flops $position]
  if {[llength $order]} { set position [[lindex $order end] getLocation] }
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    foreach output [output_nets [lindex $branch 1]] {
      lappend order {*}[tree_order $output position]
    }
  }
  return $order
}

proc scan_net {inst} {
  set qn [$inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $qn connect $net
  }
  return [$qn getNet]
}

# nets that only carried the old chain
proc drop_scan_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] { $iterm disconnect }
  odb::dbNet_destroy $net
}

set scan_flops 0
foreach inst [$block getInsts] {
  # spare flops join no chain and hang on no clock (spares.tcl)
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set ordered 0
dict for {port plan} $::env(SCAN_DOMAINS) {
  lassign $plan first count
  set port_box [[$block findBTerm $port] getBBox]
  set position [list [$port_box xMin] [$port_box yMin]]
  set flops [tree_order [[$block findBTerm $port] getNet] position]
  set total [llength $flops]
  incr ordered $total

  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set index [expr {$first + $chain}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [scan_net $flop]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    lappend old_nets [$out getNet]
    $out disconnect
    $out connect $net
    puts "scan order: chain $index, [llength $members] flops on $port"
  }
  foreach net [lsort -unique $old_nets] { drop_scan_net $net }
}
if {$ordered != $scan_flops} { error "scan order: $ordered flops reached from the clock ports, $scan_flops scan flops" }
