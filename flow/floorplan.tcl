source $::env(FLOW_DIR)/load.tcl

set padded [padded_masters]
set site [core_site]
set site_width [$site getWidth]

# padded cell area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} { set master $twin }
  set width [$master getWidth]
  if {[$master getName] in $padded} { incr width [expr {2 * $site_width}] }
  set cell_area [expr {$cell_area + double($width) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
set core_area [expr {$macro_area + $cell_area / ($::env(UTILIZATION) / 100.0)}]

# height from the macro columns, width from the area
# Die sides are multiples of 1.728 um and 8.64 um, where the sites, rows and the M1 to M7 tracks
# all repeat, so that a partition placed on that grid at the top sees the top's tracks. Macros
# sit on 2.16 um in y, where rows meet the M4 pin tracks.
set grid_x 1.728
set grid_y 8.64
set macro_grid_y 2.16
set memory [lindex [macros_matching *u_grid_0_0*] 0]
set macro_height [expr {[[$memory getMaster] getHeight] / double($dbu)}]
set macro_width [expr {[[$memory getMaster] getWidth] / double($dbu)}]
set south [expr {ceil($::env(SOUTH_STRIP) / $macro_grid_y) * $macro_grid_y}]
set stack [expr {ceil($macro_height / $macro_grid_y) * $macro_grid_y}]
set height [expr {ceil(($south + $stack + $macro_height) / $grid_y) * $grid_y}]
set least_width [expr {4 * $macro_width + 2 * $::env(COLUMN_CHANNEL) + $::env(CENTRE_WIDTH)}]
set width [expr {max($core_area / $height, $least_width)}]
set width [expr {ceil($width / $grid_x) * $grid_x}]

# The outline of the RTL freeze stays when later logic is smaller, so that the chip keeps the
# block's footprint, and grows only when the logic needs more at 52%.
set width [expr {max($width, $::env(FROZEN_WIDTH))}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

set free_area [expr {$width * $height - $macro_area}]
puts [format "floorplan: %d cells, padded area %.1f um2, macros %.1f um2" $cells $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $width $height [expr {100.0 * $cell_area / $free_area}]]

save_stage
