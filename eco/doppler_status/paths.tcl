source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl

# slack of every path into and out of the ECO's cells, on an extraction of the layout
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set new [regexp {^(u_doppler_estimator\.(last_|updated)|u_config_registers\.status_(index|gain|updated))} $name]
  set changed [regexp {^u_axi_lite_slave\.(axi_rdata|axi_rresp|axi_bresp)} $name]
  if {!($new || $changed) || ![regexp {^SDF} $master]} continue
  lappend ends [get_pins -of_objects [get_cells $name] -filter "direction==input"]
}
set ends [concat {*}$ends]

set out [open $::env(PATHS_REPORT) w]
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC) : $::env(SHIFT_SDC)}]
  set_propagated_clock [all_clocks]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set worst {}
      foreach pin $ends {
        set path [find_timing_paths -to $pin -path_delay $delay -scene $scene]
        if {![llength $path]} continue
        set slack [get_property [lindex $path 0] slack]
        lappend worst [list $slack [get_full_name $pin]]
      }
      set worst [lsort -real -index 0 $worst]
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $out [format "%-5s %-4s %-5s %d ends, worst %.1f ps at %s" $mode $scene $kind [llength $worst] \
        [expr {[lindex $worst 0 0]}] [lindex $worst 0 1]]
      foreach entry [lrange $worst 0 9] {
        puts $out [format "    %8.1f  %s" {*}$entry]
      }
    }
  }
}
close $out
