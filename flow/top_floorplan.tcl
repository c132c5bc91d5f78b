source $::env(FLOW_DIR)/load.tcl

# west column, four partitions with channels, east column, corridor under the row
set grid_x 1.728
set grid_y 8.64
set partition [lindex [macros_matching *u_antenna_0*] 0]
set partition_width [expr {[[$partition getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[$partition getMaster] getHeight] / double($dbu)}]
set west [expr {ceil($::env(WEST_COLUMN) / $grid_x) * $grid_x}]
set channel [expr {round($::env(PARTITION_CHANNEL) / $grid_x) * $grid_x}]
set east [expr {ceil($::env(EAST_COLUMN) / $grid_x) * $grid_x}]
set corridor [expr {ceil($::env(CORRIDOR) / $grid_y) * $grid_y}]
set width [expr {$west + 4 * $partition_width + 3 * $channel + $east}]
set height [expr {ceil(($corridor + $partition_height) / $grid_y) * $grid_y}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, corridor %.3f um" $width $height $channel $corridor]

save_stage
