source $::env(FLOW_DIR)/load.tcl

# The grid's M5 to M6 cuts stand on every strap column, also where the M5 strap stops short
# of a memory. There they land on their own pad alone, which breaks the M5 minimum area, so
# they are removed.
set m5 [[ord::get_db_tech] findLayer M5]
foreach name {VDD VSS} {
  set straps {}
  set cuts {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m5} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      } elseif {[$box getTechVia] ne "NULL" && [[$box getTechVia] getName] eq "VIA56"} {
        lappend cuts $box
      }
    }
  }
  set removed 0
  foreach cut $cuts {
    set x [expr {([$cut xMin] + [$cut xMax]) / 2}]
    set y [expr {([$cut yMin] + [$cut yMax]) / 2}]
    set landed 0
    foreach strap $straps {
      lassign $strap x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      odb::dbSBox_destroy $cut
      incr removed
    }
  }
  puts "route: $removed of [llength $cuts] $name M5 to M6 cuts off the straps removed"
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set reports $::env(RESULTS)/reports
file mkdir $reports
detailed_route -output_drc $reports/14_route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
