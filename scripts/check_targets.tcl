source $::env(FLOW_DIR)/load.tcl

set design $::env(DESIGN)
set misses {}
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { return [expr {$value / double($::dbu)}] }

# clock port behind buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# a pin on a tie cell's net
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# utilization with padding, over the core less the macros
set padded [odb::dbStringProperty_find $block padded_masters]
set padded_names [expr {$padded eq "NULL" ? {} : [$padded getValue]}]
set site_width [[core_site] getWidth]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double($width) * $height}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  if {[$master getName] in $padded_names} { incr width [expr {2 * $site_width}] }
  set cell_area [expr {$cell_area + double($width) * $height}]
}
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %.1f%% with padding" $utilization]
if {$design eq "antenna_partition" && ($utilization < 49.0 || $utilization > 56.0)} {
  lappend misses [format "utilization %.1f%% outside 49%% to 56%%" $utilization]
}
if {$padded eq "NULL" || [llength $padded_names] == 0} { lappend misses "no padded masters recorded" }

# keep-outs: no cell inside a macro's halo
set halo_x [expr {round($::env(HALO_X) * $dbu)}]
set halo_y [expr {round($::env(HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo_x && [$box xMax] > [$mbox xMin] - $halo_x &&
        [$box yMin] < [$mbox yMax] + $halo_y && [$box yMax] > [$mbox yMin] - $halo_y} {
      lappend misses "cell [$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}

# pin sides
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
  }
  return none
}
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set edge [edge_of $bterm]
  if {$design eq "antenna_partition"} {
    set wanted south
  } elseif {[string match fft_* $name]} {
    set wanted west
  } elseif {[string match eq_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  dict incr sides "$wanted $edge"
  if {$edge ne $wanted} { lappend misses "pin $name on the $edge edge, not $wanted" }
  if {$design eq "gondomar" && $name in {clk cfg_clk}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[um [expr {[$box xMin] - [$die xMin]}]] > 60.0} { lappend misses "pin $name more than 60 um from the south-west corner" }
  }
}
dict for {key count} $sides { puts "pins: $count on $key" }

# macros: not turned, pins toward the logic, and in the partition clock pins toward its middle row
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq "antenna_partition"} {
    set wanted R0
  } elseif {$design eq "antenna_partition"} {
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    if {([$box yMin] + [$box yMax]) / 2 < $middle_y} {
      set wanted [expr {$west ? "MY" : "R0"}]
    } else {
      set wanted [expr {$west ? "R180" : "MX"}]
    }
  } else {
    set wanted MY
  }
  if {$orient ne $wanted} { lappend misses "macro $name is $orient, not $wanted" }
}
puts "macros: [llength $macros] checked"

# Scan chains, traced from each scan input through repair buffers. A routed layout holds hold
# buffers on some scan paths as well, so the trace goes up to 24 cells deep.
proc readers_through_buffers {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 24 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach one $nets {
      foreach bterm [$one getBTerms] { lappend found [list port [$bterm getName]] }
      foreach iterm [$one getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        } else {
          lappend found [list pin $iterm]
        }
      }
    }
    set nets $further
  }
  return $found
}
set chain_count 0
set longest 0
set on_chain {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set reached ""
  while {$net ne "NULL"} {
    set next "NULL"
    foreach reader [readers_through_buffers $net] {
      lassign $reader kind object
      if {$kind eq "port" && $object eq "scan_out\[$index\]"} { set reached $object }
      if {$kind eq "pin" && [[[$object getInst] getMaster] isBlock] && [string match scan_in* [[$object getMTerm] getName]]} {
        set reached "through [[$object getInst] getName]"
      }
      if {$kind ne "pin" || [[$object getMTerm] getName] ne "SI"} continue
      set flop [$object getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend misses "flop [$flop getName] on two chains"
        continue
      }
      dict set on_chain [$flop getName] $index
      incr length
      set next [[$flop findITerm QN] getNet]
      dict set clocks [clock_root [$flop findITerm CLK]] 1
    }
    set net $next
  }
  if {$length == 0 && [string match through* $reached]} continue
  if {$length == 0} continue
  incr chain_count
  set longest [expr {max($longest, $length)}]
  if {$reached ne "scan_out\[$index\]"} { lappend misses "chain $index does not reach scan_out\[$index\]" }
  if {[dict size $clocks] != 1} { lappend misses "chain $index mixes clocks [dict keys $clocks]" }
  if {$length > 700} { lappend misses "chain $index holds $length flops" }
  puts "chain $index: $length flops on [dict keys $clocks]"
}
set wanted_chains [expr {$design eq "antenna_partition" ? 7 : 10}]
if {$chain_count != $wanted_chains} { lappend misses "$chain_count chains, not $wanted_chains" }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {[regexp {^DFF} $master] && !$excluded} { lappend misses "flop [$inst getName] not swapped for a scan flop" }
  set name [$inst getName]
  if {[regexp {^SDF} $master] && [string match spare_* $name]} {
    # spare flops stay off the chains with their clock tied
    if {[dict exists $on_chain $name]} { lappend misses "spare flop $name on chain [dict get $on_chain $name]" }
    if {![tied [$inst findITerm CLK]]} { lappend misses "spare flop $name with its clock not tied" }
  } elseif {[regexp {^SDF} $master] && ![dict exists $on_chain $name]} {
    lappend misses "scan flop $name on no chain"
  }
}

# routing layers of the flow's settings
set top_layer [expr {[info exists ::env(ROUTING_TOP_LAYER)] ? $::env(ROUTING_TOP_LAYER) : "unset"}]
set wanted_top [expr {$design eq "antenna_partition" ? "M6" : "M7"}]
if {$top_layer ne $wanted_top} { lappend misses "routing top layer $top_layer, not $wanted_top" }

set shown {}
foreach miss $misses {
  set kind [regsub -all {[0-9\[\]]+} [lindex $miss 0] {}]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 5} { puts "MISS: $miss" }
}
dict for {kind count} $shown { puts "misses of kind $kind: $count" }
puts "targets: [llength $misses] misses"
exit [expr {[llength $misses] > 0}]
