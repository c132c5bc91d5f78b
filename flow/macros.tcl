source $::env(FLOW_DIR)/load.tcl

set site [core_site]
set site_width [expr {[$site getWidth] / double($dbu)}]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set channel $::env(COLUMN_CHANNEL)
set macro_grid_y 2.16

proc on_site {x} {
  global site_width
  return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}

# Flipped top to bottom, a memory's pins leave the track grid at the rows' pitch, so those are
# placed where the tool puts their pins back on tracks, next to the asked position.
proc place_memory {pattern x y orientation} {
  foreach inst [macros_matching $pattern] {
    if {$orientation in {MX R180}} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    }
  }
}

# four columns of two, pins toward the centre
set memory [lindex [macros_matching *u_grid_0_0*] 0]
set macro_width [expr {[[$memory getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$memory getMaster] getHeight] / double($dbu)}]
set south [expr {ceil($::env(SOUTH_STRIP) / $macro_grid_y) * $macro_grid_y}]
set north [expr {$south + ceil($macro_height / $macro_grid_y) * $macro_grid_y}]
set west_outer 0.0
set west_inner [on_site [expr {$macro_width + $channel}]]
set east_outer [on_site [expr {$width - $macro_width}]]
set east_inner [on_site [expr {$east_outer - $channel - $macro_width}]]

# The kit's memories have their clock pin at the north end of the pin edge, so the northern row is
# flipped top to bottom as well: every clock pin then lies near the middle of the partition, within
# reach of the rows and the tree's root. Unflipped, the northern clock pins ended 45 um of wire from
# the nearest row and could not be clocked ahead of their writers.
place_memory *u_grid_0_0* $west_outer $south MY
place_memory *u_grid_0_1* $west_outer $north R180
place_memory *u_grid_0_2* $west_inner $south MY
place_memory *u_band_0* $west_inner $north R180
place_memory *u_grid_1_0* $east_outer $south R0
place_memory *u_grid_1_1* $east_outer $north MX
place_memory *u_grid_1_2* $east_inner $south R0
place_memory *u_band_1* $east_inner $north MX

# estimate memory at the north end of the centre column, pins east, clock pin south
set estimate [lindex [macros_matching *u_estimate*] 0]
set estimate_height [expr {[[$estimate getMaster] getHeight] / double($dbu)}]
set estimate_x [on_site [expr {$west_inner + $macro_width + $channel}]]
set estimate_y [expr {floor(($height - $estimate_height) / $macro_grid_y) * $macro_grid_y}]
place_memory *u_estimate* $estimate_x $estimate_y R180

# keep-out around every macro
set halo_x [expr {round($::env(HALO_X) * $dbu)}]
set halo_y [expr {round($::env(HALO_Y) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo_x)}] [expr {max(0, [$box yMin] - $halo_y)}] \
    [expr {min([$die xMax], [$box xMax] + $halo_x)}] [expr {min([$die yMax], [$box yMax] + $halo_y)}]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

save_stage
