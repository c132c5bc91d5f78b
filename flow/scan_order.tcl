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

# Scan pins of a chain that ends far from the west column: both pins move along the south edge to
# the chain's end, on a free M5 track clear of the straps, so that the output leaves within its
# half-period budget. The chain is turned to end at its flop nearest the edge, which puts its first
# flop beside it as well.
proc pins_at_end {index x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [list "scan_in\[$index\]" "scan_out\[$index\]"]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $names} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == 0} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
    }
  }
  set strap_width [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
  set right [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set start [expr {round(($x - 0.012) / 0.048)}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach track [list [expr {$start + $step}] [expr {$start - $step}]] {
      set places [list [expr {0.012 + 0.048 * $track}] [expr {0.012 + 0.048 * ($track + 2)}]]
      set free 1
      foreach place $places {
        if {$place < 1.0 || $place > $right - 1.0} { set free 0 }
        set phase [expr {fmod($place - $::env(PDN_M5_OFFSET) + 0.048, $::env(PDN_M5_PITCH))}]
        if {$phase < $strap_width + 0.096} { set free 0 }
        foreach other $taken {
          if {abs($other - $place) < 0.095} { set free 0 }
        }
      }
      if {$free} {
        foreach name $names place $places {
          place_pin -pin_name $name -layer M5 -location [list $place 0] -force_to_die_boundary
        }
        return [lindex $places 0]
      }
    }
  }
  error "scan order: no free south-edge track for chain $index near $x um"
}

set pins_at_ends {}
if {[info exists ::env(SCAN_PINS_AT_ENDS)]} { set pins_at_ends $::env(SCAN_PINS_AT_ENDS) }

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
    if {$index in $pins_at_ends} {
      set last 0
      set lowest ""
      set place 0
      foreach flop $members {
        set y [lindex [$flop getLocation] 1]
        if {$lowest eq "" || $y < $lowest} {
          set lowest $y
          set last $place
        }
        incr place
      }
      set members [concat [lrange $members [expr {$last + 1}] end] [lrange $members 0 $last]]
      set end_x [expr {[lindex [[lindex $members end] getLocation] 0] / double($dbu)}]
      set pin_x [pins_at_end $index $end_x]
      puts [format "scan order: chain %d ends at %.1f um, pins at %.3f um" $index $end_x $pin_x]
    }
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
