source $::env(FLOW_DIR)/load.tcl

set views $::env(RESULTS)/views
file mkdir $views
set lef $views/$::env(DESIGN).lef
write_abstract_lef $lef
write_verilog $views/$::env(DESIGN).v

# M6 obstructed between the reserved tracks (index 0 mod 4), which stay open for the top.
# The obstruction is given the minimum width for spacing, or the top would keep a wide
# metal's distance from it and lose the tracks.
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set width [expr {[$die xMax] / double($dbu)}]
set group 0.256
set reach [expr {0.016 + 0.032}]
set rectangles {}
set low 0.0
for {set track 0.016} {$track < $top} {set track [expr {$track + $group}]} {
  set high [expr {$track - $reach}]
  if {$high > $low} { lappend rectangles [format "      RECT 0 %.3f %.3f %.3f ;" $low $width $high] }
  set low [expr {$track + $reach}]
}
if {$top > $low} { lappend rectangles [format "      RECT 0 %.3f %.3f %.3f ;" $low $width $top] }

# M5 beside the pins
# The abstract merges the partition's M5 into wide obstructions that reach down over the pin row.
# The top's router keeps a wide metal's spacing (0.072 um) from every edge of them, so a pin with
# such an edge on the next track is marked wherever a top wire lands on it. Around each pin, out
# to that spacing, the obstruction is replaced by the partition's own M5 shapes. The M5 of a pin's
# own net that joins the pin is left out, because as an obstruction it would count as another
# net's metal at the pin's ends.
set m5 [[ord::get_db_tech] findLayer M5]
set clearance [$m5 getSpacing [$die dx]]
set windows {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5} continue
      dict lappend pin_boxes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend windows [list [expr {max([$die xMin], [$box xMin] - $clearance)}] [expr {max([$die yMin], [$box yMin] - $clearance)}] \
        [expr {min([$die xMax], [$box xMax] + $clearance)}] [expr {min([$die yMax], [$box yMax] + $clearance)}]]
    }
  }
}
set pins [llength $windows]
set merged {}
foreach window [lsort -integer -index 1 [lsort -integer -index 3 [lsort -integer -index 0 $windows]]] {
  lassign [lindex $merged end] x1 y1 x2 y2
  lassign $window a1 b1 a2 b2
  if {[llength $merged] && $b1 == $y1 && $b2 == $y2 && $a1 <= $x2} {
    lset merged end 2 [expr {max($x2, $a2)}]
  } else {
    lappend merged $window
  }
}
set windows $merged

proc overlap {rect window} {
  lassign $rect x1 y1 x2 y2
  lassign $window a1 b1 a2 b2
  return [expr {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1}]
}

proc subtract {rect window} {
  if {![overlap $rect $window]} { return [list $rect] }
  lassign $rect x1 y1 x2 y2
  lassign $window a1 b1 a2 b2
  set pieces {}
  if {$y1 < $b1} { lappend pieces [list $x1 $y1 $x2 $b1] }
  if {$b2 < $y2} { lappend pieces [list $x1 $b2 $x2 $y2] }
  set low [expr {max($y1, $b1)}]
  set high [expr {min($y2, $b2)}]
  if {$x1 < $a1} { lappend pieces [list $x1 $low $a1 $high] }
  if {$a2 < $x2} { lappend pieces [list $a2 $low $x2 $high] }
  return $pieces
}

proc via_rects {via x y layer} {
  set rects {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $rects
}

proc touches {rect others} {
  lassign $rect x1 y1 x2 y2
  foreach other $others {
    lassign $other a1 b1 a2 b2
    if {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} { return 1 }
  }
  return 0
}

set shapes {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set own {}
  if {[dict exists $pin_boxes [$net getName]]} { set own [dict get $pin_boxes [$net getName]] }
  set net_shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set rects {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        set rects [via_rects $via $x $y $m5]
      } elseif {[$shape getTechLayer] eq $m5} {
        set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      lappend net_shapes {*}$rects
    }
  }
  set joined 1
  while {$joined} {
    set joined 0
    set rest {}
    foreach rect $net_shapes {
      if {[touches $rect $own]} {
        lappend own $rect
        set joined 1
      } else {
        lappend rest $rect
      }
    }
    set net_shapes $rest
  }
  lappend shapes {*}$net_shapes
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        lappend shapes {*}[via_rects $via $x $y $m5]
      } elseif {[$box getTechLayer] eq $m5} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set file [open $lef]
set lines [split [read $file] \n]
close $file
set obstruction {}
set in_obstruction 0
set layer ""
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_obstruction 1 }
  if {!$in_obstruction} continue
  if {$words eq "END"} break
  if {[regexp {^LAYER (\S+)} $words -> layer]} continue
  if {$layer ne "M5"} continue
  if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x1 y1 x2 y2]} { error "views: M5 obstruction line not read: $words" }
  lappend obstruction [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}
set kept_shapes 0
foreach window $windows {
  set pieces {}
  foreach rect $obstruction { lappend pieces {*}[subtract $rect $window] }
  set obstruction $pieces
  lassign $window a1 b1 a2 b2
  foreach rect $shapes {
    if {![overlap $rect $window]} continue
    lassign $rect x1 y1 x2 y2
    lappend obstruction [list [expr {max($x1, $a1)}] [expr {max($y1, $b1)}] [expr {min($x2, $a2)}] [expr {min($y2, $b2)}]]
    incr kept_shapes
  }
}
set m5_rectangles {}
foreach rect $obstruction {
  lassign $rect x1 y1 x2 y2
  lappend m5_rectangles [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

set kept {}
set in_obstruction 0
set on_replaced 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^LAYER (\S+)} $words -> layer]} { set on_replaced [expr {$layer in {M5 M6}}] }
  if {$in_obstruction && $words eq "END"} {
    lappend kept "    LAYER M5 ;" {*}$m5_rectangles
    lappend kept "    LAYER M6 DESIGNRULEWIDTH 0.032 ;" {*}$rectangles
    set in_obstruction 0
    set on_replaced 0
  }
  if {!$on_replaced} { lappend kept $line }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
puts "views: M6 obstructed in [llength $rectangles] bands"
puts "views: M5 obstruction opened around $pins pins in [llength $windows] windows, $kept_shapes layout shapes kept in them"
