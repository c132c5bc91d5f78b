source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps for the top's own cells, M8 and M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_TOP_M6_WIDTH) -spacing $::env(PDN_TOP_M6_SPACING) \
  -pitch $::env(PDN_TOP_M6_PITCH) -offset $::env(PDN_TOP_M6_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the V8 spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64} \
  -halo {1.0 1.0}
# M6 over the memories at twice the core pitch, so that the current of their M4 pins climbs the
# M5 straps for a quarter of the M6 pitch at most
add_pdn_stripe -grid memories -layer M6 -width $::env(PDN_TOP_M6_WIDTH) -spacing $::env(PDN_TOP_M6_SPACING) \
  -pitch [expr {$::env(PDN_TOP_M6_PITCH) / 2}] -offset $::env(PDN_TOP_M6_OFFSET)
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen -dont_add_pins

# supply pins on the M8 and M9 straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# M5 straps under the partitions' pins
# A strap that ended right below a partition's south edge would sit in the column of one of its M5
# pins. Under each partition's pin row the straps therefore stop PDN_PIN_CLEARANCE below the edge,
# and that strip is kept free of cells: the pins' wires come down on M5 through it, and every cell
# under the pin row still has a strap within half a strap pitch.
set margin [expr {round(1.0 * $dbu)}]
set clearance [expr {round($::env(PDN_PIN_CLEARANCE) * $dbu)}]
set windows {}
foreach partition [macros_matching *u_antenna_*] {
  set box [$partition getBBox]
  set low {}
  set high {}
  foreach iterm [$partition getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend low [$pin xMin]
    lappend high [$pin xMax]
  }
  set left [expr {[tcl::mathfunc::min {*}$low] - $margin}]
  set right [expr {[tcl::mathfunc::max {*}$high] + $margin}]
  lappend windows [list $left $right [$box yMin]]
  # Hard: with a soft one the clock tree and repair put the partition's trunk buffer, a register
  # tree buffer and four repair buffers there, where no strap reaches, and the top's VSS dropped
  # 2.44% at 1228.8 MHz (17.1 mV under u_antenna_3). The taps already in the strip stay.
  set blockage [odb::dbBlockage_create $block $left [expr {[$box yMin] - $clearance}] $right [$box yMin]]
}
set removed 0
set shortened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom < 2 || $bottom > 5} continue
      } elseif {[[$box getTechLayer] getRoutingLevel] < 3 || [[$box getTechLayer] getRoutingLevel] > 5} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach window $windows {
        lassign $window left right bottom_edge
        if {$x <= $left || $x >= $right || [$box yMax] > $bottom_edge} continue
        set limit [expr {$bottom_edge - $clearance}]
        # a via stack and its landing pieces go or stay together, by their centre
        set small [expr {[$box yMax] - [$box yMin] < $margin}]
        if {[$box isVia] || $small} {
          if {([$box yMin] + [$box yMax]) / 2 > $limit} {
            odb::dbSBox_destroy $box
            incr removed
          }
        } elseif {[$box yMax] > $limit} {
          set layer [$box getTechLayer]
          lassign [list [$box xMin] [$box yMin] [$box xMax]] x_low y_low x_high
          odb::dbSBox_destroy $box
          if {$limit - $y_low > $margin} {
            odb::dbSBox_create $swire $layer $x_low $y_low $x_high $limit STRIPE
            incr shortened
          } else {
            incr removed
          }
        }
        break
      }
    }
  }
}
puts "pdn: under the partitions' pin rows $shortened straps shortened, $removed pieces and vias taken out"

# M7 bundles
# A wide M7 strap would cover a reserved track, so each net gets bundles of three minimum-width wires
# on tracks 1 to 3 of a group of four, drawn here with their single-cut vias. Cuts on neighbouring
# wires would be too close, so the outer wires and the middle one take turns: on the partitions' M6
# bundles by crossing, on wide straps by a staggered pitch along the wire.
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set m8 [[ord::get_db_tech] findLayer M8]
set via67 [[ord::get_db_tech] findVia VIA67]
set via78 [[ord::get_db_tech] findVia VIA78]
set die [$block getDieArea]
set group [expr {round(0.256 * $dbu)}]
set track [expr {round(0.064 * $dbu)}]
set first_track [expr {round(0.016 * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set cut_step [expr {round(0.156 * $dbu)}]
set enclosure [expr {round(0.027 * $dbu)}]
set inset [expr {round(0.05 * $dbu)}]
set pitch [expr {round($::env(PDN_M7_PITCH) * $dbu)}]

# same-net shapes to land on, M6 from the grid and the partitions' pins, M8 from the grid
proc net_shapes {net_name layer} {
  set shapes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer rect
      if {$pin_layer eq $layer} {
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
          [[[$iterm getInst] getBBox] yMin]]
      }
    }
  }
  return $shapes
}

# Bundles: over the die at PDN_M7_PITCH, and over each partition in every group of four tracks, VDD
# and VSS in turn. The top routes no signal over a partition on M7, and there the bundles carry each
# partition's current from its M6 pins up to M8 within about a micrometre of where it enters.
# The dense bundles start PDN_M7_EDGE_GAP above the partitions' south edge, and the corridor under
# them keeps the sparse pattern of the rest of the die. Run down through the corridor, they left the
# top's clock no M7 track there, and its vertical runs fell to M5 and M3.
set ::dense {}
set corridor_top [$die yMax]
foreach partition [macros_matching *u_antenna_*] {
  set box [$partition getBBox]
  lappend ::dense [list [$box xMin] [$box xMax]]
  set corridor_top [expr {min($corridor_top, [$box yMin])}]
}
set dense_bottom [expr {$corridor_top + round($::env(PDN_M7_EDGE_GAP) * $dbu)}]
proc over_partition {low high} {
  foreach range $::dense {
    if {$high > [lindex $range 0] && $low < [lindex $range 1]} { return 1 }
  }
  return 0
}
# the corridor's own bundles stay out of the count that staggers the cuts on the partitions' pins
set bundles {}
foreach net_name {VDD VSS} first [list $::env(PDN_M7_GROUP_OFFSET) [expr {$::env(PDN_M7_GROUP_OFFSET) + $::env(PDN_M7_GROUPS_APART)}]] {
  for {set base [expr {$first_track + $first * $group}]} {$base + 3 * $track < [$die xMax]} {incr base $pitch} {
    if {[over_partition $base [expr {$base + $group}]]} {
      lappend bundles [list $base $net_name [$die yMin] $corridor_top 0]
    } else {
      lappend bundles [list $base $net_name [$die yMin] [$die yMax] 1]
    }
  }
}
foreach range $::dense {
  lassign $range low high
  set index [expr {($low - $first_track + $group - 1) / $group}]
  for {set base [expr {$first_track + $index * $group}]} {$base + $group <= $high} {incr base $group} {
    lappend bundles [list $base [expr {$index % 2 ? "VSS" : "VDD"}] $dense_bottom [$die yMax] 1]
    incr index
  }
}
set max_upper_cuts $::env(PDN_M7_UPPER_CUTS)

set wires 0
set cuts 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set lower [net_shapes $net_name $m6]
  set upper [net_shapes $net_name $m8]
  set bundle 0
  foreach entry $bundles {
    lassign $entry base owner bottom_end top_end counted
    if {$owner ne $net_name} continue
    set lowest [expr {$bottom_end + $enclosure}]
    set highest [expr {$top_end - $enclosure}]
    foreach index {1 2 3} {
      set x [expr {$base + $index * $track}]
      odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $bottom_end [expr {$x + $half_width}] $top_end STRIPE
      incr wires
      set outer [expr {$index != 2}]
      foreach shape $lower {
        lassign $shape left bottom right top origin
        if {$left > $x - $enclosure || $right < $x + $enclosure} continue
        if {$origin ne ""} {
          # one wire of a partition's bundle, placed by the partition's own track grid
          set y [expr {($bottom + $top) / 2 - $origin - $first_track}]
          set row [expr {$y / $track % 4}]
          set crossing [expr {$y / $group + $bundle}]
          if {$crossing % 2 == 0} {
            if {!$outer || $row == 2} continue
          } elseif {$outer || $row != 2} {
            continue
          }
          set y [expr {($bottom + $top) / 2}]
          if {$y < $lowest || $y > $highest} continue
          odb::dbSBox_create $swire $via67 $x $y STRIPE
          incr cuts
        } else {
          set start [expr {$bottom + $inset + ($outer ? 0 : $cut_step / 2)}]
          for {set y $start} {$y + $inset <= $top} {incr y $cut_step} {
            if {$y < $lowest || $y > $highest} continue
            odb::dbSBox_create $swire $via67 $x $y STRIPE
            incr cuts
          }
        }
      }
      foreach shape $upper {
        lassign $shape left bottom right top
        if {$left > $x - $enclosure || $right < $x + $enclosure} continue
        set start [expr {$bottom + $inset + ($outer ? 0 : $cut_step / 2)}]
        set placed 0
        for {set y $start} {$y + $inset <= $top && $placed < $max_upper_cuts} {incr y $cut_step} {
          if {$y < $lowest || $y > $highest} continue
          odb::dbSBox_create $swire $via78 $x $y STRIPE
          incr cuts
          incr placed
        }
      }
    }
    incr bundle $counted
  }
}
puts "pdn: $wires M7 wires, $cuts M6 to M7 and M7 to M8 cuts"

# reserved M7 tracks (index 0 mod 4) blocked for the top's own wires
set reserved 0
for {set x $first_track} {$x < [$die xMax]} {incr x $group} {
  odb::dbObstruction_create $block $m7 [expr {max([$die xMin], $x - $half_width)}] [$die yMin] \
    [expr {min([$die xMax], $x + $half_width)}] [$die yMax]
  incr reserved
}
puts "pdn: $reserved reserved M7 tracks"

save_stage
