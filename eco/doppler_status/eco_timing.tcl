source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_corners.tcl

# Hold of the ECO's own paths on the extraction of the routed ECO. Each end of a new or changed
# register that is short of the margin gets delay cells right ahead of its pin, one at a time. A
# repair of the whole design would also take up frozen ends, which this extraction reads a few
# picoseconds apart from the sign-off's.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
read_spef $::env(ECO_SPEF)
set reports $::env(RESULTS)/reports
set frozen {}
foreach inst [$block getInsts] { dict set frozen $inst [$inst getPlacementStatus] }

set ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  if {![regexp {^(u_doppler_estimator\.(last_|updated)|u_config_registers\.status_(index|gain|updated)|u_axi_lite_slave\.axi_(rdata|rresp|bresp))} $name]} continue
  foreach pin {D SI} { lappend ends [get_pins -of_objects [get_cells $name] -filter "name==$pin"] }
}

# worst hold over both modes at the fast corner, for each pin given
proc hold_slacks {pins} {
  set worst {}
  foreach sdc [list $::env(SHIFT_SDC) $::env(SDC)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach pin $pins {
      set path [find_timing_paths -to $pin -path_delay min -scene fast]
      if {![llength $path]} continue
      set slack [get_property [lindex $path 0] slack]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
    }
  }
  return $worst
}

global_route -start_incremental
unset_dont_use $::env(HOLD_CELLS)
set log [open $reports/18_eco_timing.txt w]
set count 0
set short {}
dict for {pin slack} [hold_slacks $ends] {
  if {$slack < $::env(ECO_HOLD_MARGIN)} { dict set short $pin $slack }
}
dict for {pin start} $short {
  set slack $start
  set cells 0
  while {$slack < $::env(ECO_HOLD_MARGIN) && $cells < 4} {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
    incr count
    insert_buffer -buffer_cell [lindex $::env(HOLD_CELLS) 0] -load_pins $pin -location [list $x $y] \
      -buffer_name eco_doppler_hold_$count -net_name eco_doppler_hold_$count
    incr cells
    set slack [dict get [hold_slacks [list $pin]] $pin]
  }
  puts $log [format "%s: hold %.1f ps, %d delay cells, then %.1f ps" [get_full_name $pin] $start $cells $slack]
}
set_dont_use $::env(HOLD_CELLS)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
global_connect

# only the delay cells move into free sites
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen $inst]} {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} { $inst setPlacementStatus LOCKED }
  } else {
    lappend added $inst
  }
}
apply_padding
detailed_placement
dict for {inst status} $frozen { $inst setPlacementStatus $status }
keep_to_layers [upper_clock_nets {clk cfg_clk}] $::env(TOP_CLOCK_LAYERS)
global_route -end_incremental
detailed_route -output_drc $reports/18_eco_timing_drc.rpt -droute_end_iter 64 -verbose 1

puts $log "delay cells added: [llength $added]"
foreach inst $added { puts $log "  [$inst getName] [[$inst getMaster] getName]" }
close $log

save_stage
