source $::env(FLOW_DIR)/load.tcl

set design $::env(DESIGN)
set tech [ord::get_db_tech]
set report_lines {}
set results {}
proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc note {line} {
  puts $line
  lappend ::report_lines $line
}
proc judge {rule misses} {
  dict set ::results $rule [llength $misses]
  foreach miss $misses { lappend ::report_lines "  MISS $rule: $miss" }
  foreach miss [lrange $misses 0 19] { puts "  MISS $rule: $miss" }
  if {[llength $misses] > 20} { puts "  ... and [expr {[llength $misses] - 20}] more in $::env(RULES_REPORT)" }
  note "$rule: [expr {[llength $misses] ? "FAIL" : "PASS"}] ([llength $misses] misses)"
  note ""
}

note "rules on $::env(INPUT_DB)"
note "design $design, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
note ""

# padding
set padded [padded_masters]
if {[llength $padded] == 0} { error "the padded_masters query found no master" }
set site_width [[core_site] getWidth]
set rows {}
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} $name]} continue
  # decap cells carry first metal near their edges like logic, so they count as neighbours
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && ![string match DECAP* $name]} continue
  if {![string match CORE* [$master getType]]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [expr {$name in $padded}]]
}
set misses {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set last [expr {[llength $cells] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $cells $index] x_low x_high name is_padded
    if {!$is_padded} continue
    incr padded_count
    if {$index > 0} {
      lassign [lindex $cells $index-1] left_low left_high left_name
      if {$left_high > $x_low - $site_width} {
        lappend misses "$left_name within a site left of $name (gap [um [expr {$x_low - $left_high}]] um, row at [um $y] um)"
      }
    }
    if {$index < $last} {
      lassign [lindex $cells $index+1] right_low right_high right_name
      if {$right_low < $x_high + $site_width} {
        lappend misses "$right_name within a site right of $name (gap [um [expr {$right_low - $x_high}]] um, row at [um $y] um)"
      }
    }
  }
}
note "padding: [llength $padded] padded masters, $padded_count padded instances in [dict size $rows] rows, site [um $site_width] um"
judge padding $misses

# clock nets, traced from the clock ports through buffers, inverters and clock gates
set stub [expr {round($::env(CLOCK_STUB) * $dbu)}]
set allowed $::env(RULES_CLOCK_LAYERS)
set memories $::env(MACROS)
set leaf_nets {}
set upper_nets {}
set seen {}
set queue {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port not found" }
  lappend queue [$bterm getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name in $memories} { set leaf 1 }
      continue
    }
    if {[regexp {^(DFF|SDF|DLL|DHL)} $name]} {
      set leaf 1
    } elseif {[regexp {^ICG} $name]} {
      set leaf 1
      set output [$inst findITerm GCLK]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  if {$leaf} { lappend leaf_nets $net } else { lappend upper_nets $net }
}

set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set lengths {}
set stubs 0
set stub_length 0
set unrouted 0
set misses {}
foreach net $upper_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} { incr unrouted; continue }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {max([$shape getDX], [$shape getDY])}]
    dict incr lengths $layer $length
    if {$layer in $allowed} continue
    if {$length < $stub} {
      incr stubs
      incr stub_length $length
    } else {
      lappend misses "[$net getName] [um $length] um on $layer at ([um [$shape xMin]], [um [$shape yMin]])"
    }
  }
}
# a database without signal routing cannot show clock layers
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { lappend misses "no signal routing in the database" }
note "clock layers: [llength $upper_nets] nets above the leaf drivers, [llength $leaf_nets] leaf nets, $unrouted upper nets unrouted"
note "clock layers: allowed $allowed, other layers only in segments under $::env(CLOCK_STUB) um (pin access), vias anywhere"
foreach layer [lsort [dict keys $lengths]] { note "clock layers: [um [dict get $lengths $layer]] um on $layer" }
note "clock layers: $stubs short segments on other layers, [um $stub_length] um in all"
judge clock_layers $misses

# reserved tracks
set layer [$tech findLayer $::env(RESERVED_LAYER)]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} { error "no track grid on $::env(RESERVED_LAYER)" }
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
if {[llength $tracks] < 8} { error "too few tracks on $::env(RESERVED_LAYER)" }
set first [lindex $tracks 0]
set step [expr {4 * ([lindex $tracks 1] - $first)}]
set last [lindex $tracks end]
set half_width [expr {[$layer getWidth] / 2}]

proc on_reserved {low high} {
  global first step last half_width
  set index [expr {int(floor(double($low - $half_width - $first) / $step)) + 1}]
  set track [expr {$first + max(0, $index) * $step}]
  if {$track < $high + $half_width && $track <= $last} { return $track }
  return ""
}

set checked 0
set misses {}
proc check_box {net_name x_low y_low x_high y_high kind} {
  global horizontal misses checked
  incr checked
  set track [expr {$horizontal ? [on_reserved $y_low $y_high] : [on_reserved $x_low $x_high]}]
  if {$track ne ""} {
    lappend misses "$net_name $kind on the track at [um $track] um ([um $x_low] [um $y_low] [um $x_high] [um $y_high])"
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} continue
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          check_box $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        check_box $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[$part getTechLayer] eq $layer} {
            check_box $name [$part xMin] [$part yMin] [$part xMax] [$part yMax] "supply via"
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        check_box $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] "supply wire"
      }
    }
  }
}
note "reserved tracks: $::env(RESERVED_LAYER) tracks from [um $first] um every [um $step] um to [um $last] um, [llength $tracks] tracks in the grid"
note "reserved tracks: $checked shapes on $::env(RESERVED_LAYER) checked, each to keep [um $half_width] um either side of a reserved track's centre clear"
judge reserved_tracks $misses

set failed 0
dict for {rule count} $results { if {$count} { incr failed } }
set passed [expr {[dict size $results] - $failed}]
note "$passed passed, $failed failed"

file mkdir [file dirname $::env(RULES_REPORT)]
set out [open $::env(RULES_REPORT) w]
puts $out [join $report_lines \n]
close $out
exit [expr {$failed > 0}]
