source $::env(FLOW_DIR)/handoff_load.tcl
set mode_sdc $::env(MODE_SDC)
set output $::env(SDC_OUT)

# The committed SDC is run in a child interpreter, which writes every SDC command back out with its
# loops unrolled. at_mean_arrival marks the port delays that count from the mean register arrival,
# and those are moved onto the clock's own edge by the latency measured below.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers}
set delay_options {-clock -reference_pin}

proc sdc_word {word} {
  if {[dict exists $::queries $word] || [regexp {^[-\w.:/*+]+$} $word]} { return $word }
  return "{$word}"
}

proc record {args} {
  set words {}
  foreach word $args { lappend words [sdc_word $word] }
  lappend ::written [join $words]
  return ""
}

proc query {command args} {
  set words [list $command]
  foreach word $args { lappend words [sdc_word $word] }
  set text "\[[join $words]\]"
  dict set ::queries $text 1
  return $text
}

proc mean_arrival {clock} {
  if {$clock ni $::mean_clocks} { lappend ::mean_clocks $clock }
  return [list -clock $clock -at_mean_arrival $clock]
}

proc sourced {path} {
  if {[file tail $path] ne "sdc.tcl"} { error "the SDC sources $path, which the hand-off cannot carry" }
  return ""
}

proc port_delay {command args} {
  set marker [lsearch -exact $args -at_mean_arrival]
  if {$marker < 0} { return [record $command {*}$args] }
  set clock [lindex $args $marker+1]
  set args [lreplace $args $marker $marker+1]
  foreach option {-reference_pin -clock_fall -level_sensitive} {
    if {$option in $args} { error "$command $option with at_mean_arrival is not handled" }
  }
  set position -1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in $::delay_options} { incr index; continue }
    if {[string is double -strict $word]} { set position $index; break }
  }
  if {$position < 0} { error "$command without a delay value: $args" }
  set sides [lmap side {-max -min} { expr {$side in $args ? $side : [continue]} }]
  if {[llength $sides] == 0} { set sides {-max -min} }
  foreach side $sides {
    # input max and output min see the late arrival, input min and output max the early one
    set timing [expr {($command eq "set_input_delay") == ($side eq "-max") ? "late" : "early"}]
    set latency [expr {[dict exists $::latencies $clock] ? [dict get $::latencies $clock $timing] : 0.0}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set value [format %.1f [expr {[lindex $args $position] + $sign * $latency}]]
    set words [lreplace $args $position $position $value]
    if {$side ni $words} { lappend words $side }
    record $command {*}$words
  }
}

proc translate {path} {
  set ::written {}
  set ::queries {}
  set ::mean_clocks {}
  set child [interp create]
  $child alias unknown record
  $child alias source sourced
  $child alias at_mean_arrival mean_arrival
  $child alias set_input_delay port_delay set_input_delay
  $child alias set_output_delay port_delay set_output_delay
  foreach command $::query_commands {
    $child alias $command query $command
  }
  # A comment is written with the next command that writes a line. One over commands that write
  # nothing, such as the period's own variables, is dropped, because it would describe a file that
  # no longer reads the environment.
  set file [open $path]
  set command ""
  set comments {}
  set evaluated 0
  foreach line [split [read $file] \n] {
    if {$command eq "" && [regexp {^\s*#} $line]} {
      lappend comments $line
      continue
    }
    if {$command eq "" && [string trim $line] eq ""} {
      if {!$evaluated} { lappend ::written {*}$comments }
      set comments {}
      set evaluated 0
      if {[lindex $::written end] ne ""} { lappend ::written "" }
      continue
    }
    append command $line \n
    if {![info complete $command]} continue
    set before [llength $::written]
    $child eval $command
    set command ""
    if {[llength $::written] > $before} {
      set ::written [linsert $::written $before {*}$comments]
      set comments {}
      set evaluated 0
    } else {
      set evaluated 1
    }
  }
  if {!$evaluated} { lappend ::written {*}$comments }
  close $file
  interp delete $child
  return $::written
}

# mean register arrival, late and early, for each clock the port delays count from
set latencies {}
set ideal $output.ideal
set file [open $ideal w]
puts $file [join [translate $mode_sdc] \n]
close $file
read_sdc $ideal
set_propagated_clock [all_clocks]
foreach clock $mean_clocks {
  set count 0
  set late 0.0
  set early 0.0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} { error "no register is clocked by $clock" }
  dict set latencies $clock [dict create late [expr {$late / $count}] early [expr {$early / $count}] registers $count]
}

set lines [translate $mode_sdc]
set file [open $output w]
puts $file "# generated by flow/handoff_sdc.tcl from constraints/[file tail $mode_sdc] for the $::env(SPEED) grade"
puts $file "# (clk period $::env(CLK_PERIOD_PS) ps) and the $corner corner ($kit), on the hand-off netlist and parasitics"
puts $file "# of $::env(DESIGN). The port delays count from the rising edge of each clock at the mean arrival over"
puts $file "# its registers, which is added below as a number."
dict for {clock figures} $latencies {
  puts $file [format "# %s: %.1f ps late (input max, output min), %.1f ps early (input min, output max), %d registers" \
    $clock [dict get $figures late] [dict get $figures early] [dict get $figures registers]]
}
puts $file ""
puts $file [string trimright [join $lines \n]]
puts $file ""
puts $file "# the port delays above hold with the routed clock tree"
puts $file "set_propagated_clock \[all_clocks\]"
close $file
file delete $ideal
dict for {clock figures} $latencies {
  puts [format "latency %s %s: %.1f late, %.1f early, %d registers" $clock $corner \
    [dict get $figures late] [dict get $figures early] [dict get $figures registers]]
}
