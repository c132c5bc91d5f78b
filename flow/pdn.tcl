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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -dont_add_pins

# A wider M6 strap would cover a reserved track, so each net gets a bundle of three minimum-width
# wires on tracks 1 to 3 of a group of four, and the other net the same tracks some groups on.
# The grid generator makes no via from these wires to a wide M5 strap, so the bundles, their
# single-cut vias and the supply pins are drawn here. Cuts on neighbouring tracks would be too
# close, so a strap takes the outer two wires of a bundle and the next strap the middle one.
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set via [[ord::get_db_tech] findVia VIA56]
set die [$block getDieArea]
set group 0.256
set pitch [expr {round($::env(PDN_M6_PITCH) * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set straps 0
set cuts 0
foreach net_name {VDD VSS} first [list $::env(PDN_M6_GROUP_OFFSET) [expr {$::env(PDN_M6_GROUP_OFFSET) + $::env(PDN_M6_GROUPS_APART)}]] {
  set net [$block findNet $net_name]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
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
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr cuts
        }
        incr column
      }
    }
  }
}
puts "pdn: $straps M6 wires, $cuts M5 to M6 cuts"

# reserved M6 tracks (index 0 mod 4) blocked for the partition's own wires
set reserved 0
for {set y [expr {round(0.016 * $dbu)}]} {$y < [$die yMax]} {incr y [expr {round($group * $dbu)}]} {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {max([$die yMin], $y - $half_width)}] [$die xMax] \
    [expr {min([$die yMax], $y + $half_width)}]
  incr reserved
}
puts "pdn: $reserved reserved M6 tracks"

save_stage
