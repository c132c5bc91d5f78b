source $::env(FLOW_DIR)/load.tcl

set die [$block getDieArea]
set west [expr {ceil($::env(WEST_COLUMN) / 1.728) * 1.728}]

# lowest top memory, for the free stretch of the west edge
set free_top [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == 0} {
    set free_top [expr {min($free_top, [[$inst getBBox] yMin] / double($dbu) - $::env(HALO_Y))}]
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# FFT west, equalizer east, clocks, resets, AXI and scan south-west
set_io_pin_constraint -pin_names [ports fft_*] -region left:0-$free_top
set_io_pin_constraint -pin_names [ports eq_*] -region right:*
set_io_pin_constraint -pin_names [concat [ports *clk] [ports *rst_n] [ports axi_*] [ports scan_*]] -region bottom:0-$west
foreach bus {fft_data eq_data axi_awaddr axi_wdata axi_wstrb axi_bresp axi_araddr axi_rdata axi_rresp scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [ports "$bus\\\[*"]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage
