source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)

# Where rows stop at a macro, the rail past the last M5 pair is fed from one side only, through
# a single via stack. Every row end more than a quarter pitch from a pair gets a pair of its own,
# cut back below to the height of those rows.
set strap_pitch [expr {round($::env(PDN_M5_PITCH) * $dbu)}]
set strap_offset [expr {round($::env(PDN_M5_OFFSET) * $dbu)}]
set half_strap [expr {round($::env(PDN_M5_WIDTH) * $dbu / 2)}]
set spacing [expr {round($::env(PDN_M5_SPACING) * $dbu)}]
set pair [expr {round((2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)) * $dbu)}]
set inset [expr {round(0.1 * $dbu)}]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set end_straps {}
dict for {span heights} $pieces {
  lassign $span low high
  set first [expr {$strap_offset + int(ceil(double($low + $half_strap - $strap_offset) / $strap_pitch)) * $strap_pitch}]
  set last [expr {$strap_offset + int(floor(double($high - $pair + $half_strap - $strap_offset) / $strap_pitch)) * $strap_pitch}]
  set ends {}
  if {$first - $half_strap - $low > $strap_pitch / 4} { lappend ends [expr {$low + $inset + $half_strap}] }
  if {$high - ($last - $half_strap + $pair) > $strap_pitch / 4} { lappend ends [expr {$high - $inset - $pair + $half_strap}] }
  foreach x $ends {
    # A regular pair that straddles the row end feeds only one rail there, so the end pair goes
    # beside it, on the row's side.
    set regular [expr {$strap_offset + round(double($x - $strap_offset) / $strap_pitch) * $strap_pitch}]
    if {abs($regular - $x) < $pair + $spacing} {
      set inward [expr {$x < ($low + $high) / 2 ? 1 : -1}]
      set x [expr {$regular + $inward * ($pair + $spacing)}]
      if {$x - $half_strap < $low || $x - $half_strap + $pair > $high} {
        error "pdn: no room for an end pair at [expr {double($x) / $dbu}] um beside a regular one"
      }
    }
    foreach height $heights { dict lappend end_straps $x $height }
  }
}
dict for {x heights} $end_straps {
  set merged {}
  foreach height [lsort -integer -index 0 $heights] {
    if {[llength $merged] && [lindex $height 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $height 1], [lindex $merged end 1])}]
    } else {
      lappend merged $height
    }
  }
  dict set end_straps $x $merged
  add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
    -pitch $::env(PDN_M5_PITCH) -offset [expr {double($x) / $dbu}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -dont_add_pins

# end pairs cut back to their rows, with room for the end rails' vias
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.1 * $dbu)}]
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      dict for {x heights} $end_straps {
        if {[$box xMin] < $x - $half_strap || [$box xMax] > $x - $half_strap + $pair} continue
        set strap [expr {![$box isVia] && [$box getTechLayer] eq $m5}]
        set kept 0
        foreach height $heights {
          set bottom [expr {[lindex $height 0] - $reach}]
          set top [expr {[lindex $height 1] + $reach}]
          if {$strap} {
            if {[$box yMin] >= $bottom && [$box yMax] <= $top} { set kept 1; break }
            set bottom [expr {max([$box yMin], $bottom)}]
            set top [expr {min([$box yMax], $top)}]
            if {$top > $bottom} { odb::dbSBox_create $swire $m5 [$box xMin] $bottom [$box xMax] $top STRIPE }
          } else {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y >= $bottom && $y <= $top} { set kept 1; break }
          }
        }
        if {!$kept} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
        break
      }
    }
  }
}
puts "pdn: M5 pairs added at [llength [dict keys $end_straps]] rail ends, $trimmed shapes trimmed"

# A wider M6 strap would cover a reserved track, so each net gets a bundle of three minimum-width
# wires on tracks 1 to 3 of a group of four, and the other net the same tracks some groups on.
# The grid generator makes no via from these wires to a wide M5 strap, so the bundles, their
# single-cut vias and the supply pins are drawn here. Cuts on neighbouring tracks would be too
# close, so a strap takes the outer two wires of a bundle and the next strap the middle one.
# A cut is drawn only where its M5 pad lies on a strap: a strap can stop short of a memory,
# and a pad on its own there breaks the M5 minimum area.
set m6 [[ord::get_db_tech] findLayer M6]
set via [[ord::get_db_tech] findVia VIA56]
set enclosure 0
foreach box [$via getBoxes] {
  if {[$box getTechLayer] eq $m5} { set enclosure [$box yMax] }
}
set die [$block getDieArea]
set group 0.256
set pitch [expr {round($::env(PDN_M6_PITCH) * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set straps 0
set cuts 0
set dropped 0
foreach net_name {VDD VSS} first [list $::env(PDN_M6_GROUP_OFFSET) [expr {$::env(PDN_M6_GROUP_OFFSET) + $::env(PDN_M6_GROUPS_APART)}]] {
  set net [$block findNet $net_name]
  set columns {}
  set landings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend columns $x
        dict lappend landings $x [list [expr {[$box yMin] + $enclosure}] [expr {[$box yMax] - $enclosure}]]
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  for {set base [expr {round((0.016 + $first * $group) * $dbu)}]} {$base + 3 * 0.064 * $dbu < [$die yMax]} {incr base $pitch} {
    foreach track {1 2 3} {
      set y [expr {$base + round($track * 0.064 * $dbu)}]
      odb::dbSBox_create $swire $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
      $pin setPlacementStatus FIRM
      incr straps
      set column 0
      foreach x $columns {
        if {($track == 2) == ($column % 2 == 1)} {
          set landed 0
          foreach span [dict get $landings $x] {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set landed 1 }
          }
          if {$landed} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr cuts
          } else {
            incr dropped
          }
        }
        incr column
      }
    }
  }
}
puts "pdn: $straps M6 wires, $cuts M5 to M6 cuts, $dropped places off the straps skipped"

# reserved M6 tracks (index 0 mod 4) blocked for the partition's own wires
set reserved 0
for {set y [expr {round(0.016 * $dbu)}]} {$y < [$die yMax]} {incr y [expr {round($group * $dbu)}]} {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {max([$die yMin], $y - $half_width)}] [$die xMax] \
    [expr {min([$die yMax], $y + $half_width)}]
  incr reserved
}
puts "pdn: $reserved reserved M6 tracks"

save_stage
