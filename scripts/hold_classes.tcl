source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(CORNER_SCRIPT).tcl

# hold read at the fast corner on the final extraction
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]
}

# timing end behind a pin: a register's data or enable pin, a block's input or an output port
proc end_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} { return [expr {$pin ne "clk"}] }
  if {[is_register $inst]} { return [expr {$pin ni {CLK}}] }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the worst timing end in the fan-out of a hold buffer, through buffers and logic
proc worst_end {buffer} {
  set queue [list [[$buffer findITerm Y] getNet]]
  set seen {}
  set ends {}
  while {[llength $queue] && [dict size $seen] < 4000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[end_pin $iterm]} {
        lappend ends [list pin [pin_name $iterm]]
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }
  set worst ""
  foreach end $ends {
    lassign $end kind name
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    set slack [get_property $object slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $kind $name] }
  }
  return $worst
}

# mean of early and late clock arrival at the fast corner
set arrivals {}
proc clock_arrival {pin} {
  global arrivals
  if {[dict exists $arrivals $pin]} { return [dict get $arrivals $pin] }
  with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins $pin] }
  if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  set value [expr {($early + $late) / 2}]
  dict set arrivals $pin $value
  return $value
}

proc clock_pin {pin} {
  set inst [lindex [split $pin /] 0]
  foreach name {CLK clk} {
    if {[llength [get_pins -quiet $inst/$name]]} { return $inst/$name }
  }
  return ""
}

# the cell that drives a clock pin
proc leaf_driver {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} { return [[$driver getInst] getName] }
  }
  return ""
}

proc classify {kind end path} {
  set start [get_full_name [get_property $path startpoint]]
  set start_clock [get_full_name [get_property $path startpoint_clock]]
  set end_clock [get_full_name [get_property $path endpoint_clock]]
  set end_pin [lindex [split $end /] end]
  set end_inst [lindex [split $end /] 0]
  set start_is_port [expr {[string first / $start] < 0}]
  set end_master ""
  if {$kind eq "pin"} { set end_master [[[[ord::get_db_block] findInst $end_inst] getMaster] getName] }
  set start_master ""
  if {!$start_is_port} { set start_master [[[[ord::get_db_block] findInst [lindex [split $start /] 0]] getMaster] getName] }
  if {[string match fakeram* $end_master]} { return memory }
  if {$start_is_port || $kind eq "port"} { return port }
  if {$start_clock ne $end_clock} { return crossing }
  if {$end_pin eq "SI" || [string match *u_scan_pipeline_* $end_inst]} { return scan }
  if {$end_master eq "antenna_partition" && [string match scan_in* $end_pin]} { return scan }
  if {$start_master eq "antenna_partition" && [string match scan_out* [lindex [split $start /] end]]} { return scan }
  if {$end_master eq "antenna_partition" || $start_master eq "antenna_partition"} { return partition }
  return register
}

set out [open $::env(CLASSES) w]
puts $out [join {buffer master mode class slack_ps skew_ps same_leaf endpoint startpoint start_clock end_clock} \t]
set total 0
set unresolved 0
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]] || ![is_buffer $inst]} continue
  incr total
  lappend buffers $inst
}

# functional constraints first, then the shift mode for the buffers that the first leaves open
set open $buffers
foreach mode {func shift} sdc [list $::env(SDC) $::env(SHIFT_SDC)] {
  if {$mode eq "shift"} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set arrivals {}
  }
  set left {}
  foreach inst $open {
    set worst [worst_end $inst]
    if {$worst eq ""} {
      lappend left $inst
      continue
    }
    lassign $worst slack kind end
    set object [expr {$kind eq "port" ? [get_ports $end] : [get_pins $end]}]
    set path [lindex [find_timing_paths -to $object -path_delay min -scene fast] 0]
    if {$path eq ""} {
      lappend left $inst
      continue
    }
    set class [classify $kind $end $path]
    set start [get_full_name [get_property $path startpoint]]
    set skew ""
    set same_leaf ""
    if {$class in {scan register crossing memory}} {
      set launch [clock_pin $start]
      set capture [clock_pin $end]
      if {$launch ne "" && $capture ne ""} {
        set early [clock_arrival $launch]
        set late [clock_arrival $capture]
        if {$early ne "" && $late ne ""} { set skew [format %.1f [expr {$late - $early}]] }
        set same_leaf [expr {[leaf_driver $launch] eq [leaf_driver $capture]}]
      }
    }
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $mode $class [format %.1f [get_property $path slack]] \
      $skew $same_leaf $end $start [get_full_name [get_property $path startpoint_clock]] \
      [get_full_name [get_property $path endpoint_clock]]] \t]
  }
  set open $left
}
foreach inst $open {
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] none unresolved {} {} {} {} {} {} {}] \t]
  incr unresolved
}
close $out
puts "hold classes: $total hold-repair buffers, $unresolved with no timed end in either mode"
