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

proc place_memory {pattern x y orientation} {
  foreach inst [macros_matching $pattern] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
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

place_memory *u_grid_0_0* $west_outer $south MY
place_memory *u_grid_0_1* $west_outer $north MY
place_memory *u_grid_0_2* $west_inner $south MY
place_memory *u_band_0* $west_inner $north MY
place_memory *u_grid_1_0* $east_outer $south R0
place_memory *u_grid_1_1* $east_outer $north R0
place_memory *u_grid_1_2* $east_inner $south R0
place_memory *u_band_1* $east_inner $north R0

# estimate memory at the north end of the centre column, pins east
set estimate [lindex [macros_matching *u_estimate*] 0]
set estimate_height [expr {[[$estimate getMaster] getHeight] / double($dbu)}]
set estimate_x [on_site [expr {$west_inner + $macro_width + $channel}]]
set estimate_y [expr {floor(($height - $estimate_height) / $macro_grid_y) * $macro_grid_y}]
place_memory *u_estimate* $estimate_x $estimate_y MY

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
