source $::env(FLOW_DIR)/load.tcl

set faults {}

# constraints: every endpoint timed, every name found
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} { lappend faults "unconstrained: [string trim $line]" }
}
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_original_$command
  proc $command {args} [format {
    set found [uplevel 1 [list ::check_original_%1$s {*}$args]]
    if {"-of_objects" ni $args && [llength $args] > 0} {
      foreach pattern [lindex $args end] {
        set one [uplevel 1 [list ::check_original_%1$s {*}[lrange $args 0 end-1] $pattern]]
        if {[llength $one] == 0} { lappend ::unmatched "%1$s $pattern" }
      }
    }
    return $found
  } $command]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ""
  rename ::check_original_$command $command
}
foreach query $unmatched { lappend faults "sdc matches nothing: $query" }

# A memory flipped top to bottom cannot have both its origin on the row grid and its pins on their
# layer's tracks in the partition's height, and the router needs the pins on tracks.
proc pins_on_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { return 0 }
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$layer getDirection] eq "HORIZONTAL" && $centre ni [$grid getGridY]} { return 0 }
      }
    }
  }
  return 1
}

# macros: placed, upright or mirrored, on the site and manufacturing grids, apart
set site [core_site]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro $name not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "macro $name turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth]} { lappend faults "macro $name off the site grid" }
  if {([$box yMin] - [$core yMin]) % [$site getHeight] && ![pins_on_tracks $inst]} {
    lappend faults "macro $name neither on the row grid nor with its pins on tracks"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro $name off the manufacturing grid" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} { lappend faults "placement: $message" }

# supplies: every supply pin on a net of its kind, every net one grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

# reserved M6 tracks: blocked over the whole width, no supply wire on them
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set step [expr {round(0.256 * $dbu)}]
set first [expr {round(0.016 * $dbu)}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
for {set y $first} {$y < [$die yMax]} {incr y $step} {
  if {![dict exists $blocked $y]} { lappend faults "reserved M6 track at [expr {$y / double($dbu)}] um not blocked" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6} continue
      set low [expr {([$box yMin] - $first + $step / 2) / $step}]
      set track [expr {$first + $low * $step}]
      if {[$box yMin] < $track + $first && [$box yMax] > $track - $first} {
        lappend faults "[$net getName] M6 wire on the reserved track at [expr {$track / double($dbu)}] um"
      }
    }
  }
}

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} {
  puts "check: [llength $faults] faults"
  exit 1
}
puts "check: clean"
