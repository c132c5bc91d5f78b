source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# outputs of the spares that the ECO uses
set outputs {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {![llength $outputs]} { error "paths: no spare is used" }

set out [open $::env(PATHS_REPORT) w]
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $::env(SDC) : $::env(SHIFT_SDC)}]
  set_propagated_clock [all_clocks]
  foreach scene {slow fast} {
    foreach delay {max min} {
      set worst {}
      foreach pin $outputs {
        set path [find_timing_paths -through $pin -path_delay $delay -scene $scene]
        if {![llength $path]} continue
        set path [lindex $path 0]
        lappend worst [list [get_property $path slack] [get_full_name $pin] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      if {![llength $worst]} { error "paths: no $delay path through the spares in $mode at $scene" }
      set worst [lsort -real -index 0 $worst]
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $out [format "%-5s %-4s %-5s through %d spare outputs, worst %.1f ps through %s" $mode $scene $kind \
        [llength $worst] [lindex $worst 0 0] [lindex $worst 0 1]]
      foreach entry $worst {
        puts $out [format "    %8.1f  %-26s %s -> %s" {*}$entry]
      }
    }
  }
}
close $out
