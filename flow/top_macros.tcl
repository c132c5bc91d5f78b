source $::env(FLOW_DIR)/load.tcl

set die [$block getDieArea]
set height [expr {[$die dy] / double($dbu)}]
set grid_x 1.728
set grid_y 8.64
set macro_grid_y 2.16
set west [expr {ceil($::env(WEST_COLUMN) / $grid_x) * $grid_x}]
set channel [expr {round($::env(PARTITION_CHANNEL) / $grid_x) * $grid_x}]
set corridor [expr {ceil($::env(CORRIDOR) / $grid_y) * $grid_y}]

# partitions west to east, on the track grid of the top
for {set index 0} {$index < 4} {incr index} {
  set partition [lindex [macros_matching *u_antenna_$index] 0]
  set partition_width [expr {[[$partition getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name [$partition getName] -location [list [expr {$west + $index * ($partition_width + $channel)}] $corridor] \
    -orientation R0 -exact
}

# top memories stacked from the north-west corner, pins east
set top $height
foreach pattern {*u_leakage_table* *u_wiener_sets* *u_dmrs_corr*} {
  set memory [lindex [macros_matching $pattern] 0]
  set memory_height [expr {[[$memory getMaster] getHeight] / double($dbu)}]
  set y [expr {floor(($top - $memory_height) / $macro_grid_y) * $macro_grid_y}]
  place_macro -macro_name [$memory getName] -location [list 0 $y] -orientation MY -exact
  set top [expr {$y - $macro_grid_y}]
}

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
