source $::env(FLOW_DIR)/load.tcl

# Worst setup path of each class at the slow corner, on a placed layout with estimated wires or a
# routed one with its extraction. Classes name their ends by query, so a class that matches no
# path is reported as such and fails the report.
if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
  read_liberty $::env(PARTITION_LIB)
  read_sdc $::env(SDC)
}
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(SDC)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc registers {pattern} {
  return [get_pins -quiet -hierarchical $pattern]
}

if {$::env(DESIGN) eq "antenna_partition"} {
  set grid_clocks [get_pins -quiet {u_grid_*.u_macro/clk}]
  set classes [list \
    "grid macro read into the read register" [list -from $grid_clocks] \
    "tone window into the lanes" [list -from [get_cells -quiet {u_tone_window.*}] -to [get_cells -quiet {u_mac_lanes.*}]] \
    "band accumulator" [list -to [get_cells -quiet {u_mac_lanes.accumulator_*}]] \
    "complex multiply" [list -to [get_cells -quiet {u_mac_lanes.product_*}]] \
    "wiener smoother" [list -to [get_cells -quiet {u_wiener_smoother.*}]] \
    "partition inputs" [list -from [all_inputs -no_clocks]] \
    "partition outputs" [list -to [all_outputs]] \
    "register to register" [list -from [all_registers] -to [all_registers]] \
  ]
} else {
  set classes [list \
    "corridor stage into u_antenna_3" [list -to [get_pins -quiet {u_antenna_3/prm_* u_antenna_3/in_* u_antenna_3/ctl_* u_antenna_3/rst_n}]] \
    "u_antenna_3 out to the corridor" [list -from [get_pins -quiet {u_antenna_3/clk}]] \
    "broadcast into the corridor stages" [list -to [get_cells -quiet {u_bus_pipeline_*}]] \
    "doppler estimator" [list -to [get_cells -quiet {u_doppler_estimator.*}]] \
    "clk to cfg_clk crossing" [list -from [get_clocks clk] -to [get_clocks cfg_clk]] \
    "cfg_clk to clk crossing" [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
    "reset synchronizers" [list -from [get_ports {rst_n cfg_rst_n}]] \
    "eq and fft ports" [list -to [get_ports {eq_* fft_ready}]] \
    "eq_ready into the packer" [list -from [get_ports eq_ready]] \
    "scan outputs at the default budget" [list -to [get_ports {scan_out*}]] \
    "AXI ports" [list -from [get_ports {axi_*}]] \
  ]
}

set failed 0
puts [format "%-38s %9s  %s" class "slack ps" "worst path"]
foreach {name selection} $classes {
  set empty 0
  foreach {option objects} $selection {
    if {![llength $objects]} { set empty 1 }
  }
  if {$empty} {
    puts [format "%-38s %9s  %s" $name "none" "no object matches the class"]
    set failed 1
    continue
  }
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts [format "%-38s %9s  %s" $name "none" "no timed path"]
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[$other slack] < [$path slack]} { set path $other }
  }
  set slack [expr {[$path slack] * 1e12}]
  set from [get_full_name [$path startpoint]]
  set to [get_full_name [$path endpoint]]
  puts [format "%-38s %9.1f  %s -> %s" $name $slack $from $to]
}
exit $failed
