source $::env(FLOW_DIR)/handoff_load.tcl

# The committed SDC resolves its reference after the clock tree, as the sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)
set_propagated_clock [all_clocks]

proc worst {direction delay} {
  set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set figures {}
foreach direction {input output} {
  foreach delay {max min} {
    lappend figures "$direction $delay [worst $direction $delay]"
  }
}
if {[llength [info commands mean_clock_arrival]]} {
  foreach clock [all_clocks] {
    lappend figures [format "sign-off mean %s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
}
set line "$::env(DESIGN) $corner clk $::env(CLK_PERIOD_PS) ps [file tail $::env(TEST_SDC)]: [join $figures {, }]"
set file [open $::env(COMPARE_REPORT) a]
puts $file $line
close $file
puts $line
