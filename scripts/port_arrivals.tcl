set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set instances $::env(PARTITION_INSTANCES)
set flat [llength $instances]
set out $::env(PORT_DIR)/[expr {$flat ? "flat" : "partition"}]_${mode}_$corner
file mkdir $out
set inputs [list $::env(PARTITION_NETLIST) {*}$::env(PARTITION_SPEFS) $::env(MODE_SDC)]
if {$flat} { lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF) }
foreach input $inputs {
  if {![file readable $input]} { error "missing input $input" }
}

# cells of the corner, as flat_timing.tcl reads them
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels flat, or the partition alone
read_verilog $::env(PARTITION_NETLIST)
if {$flat} {
  read_verilog $::env(TOP_NETLIST)
  link_design -hier $::env(TOP_DESIGN)
  read_spef $::env(TOP_SPEF)
  foreach instance $instances spef $::env(PARTITION_SPEFS) {
    read_spef -path $instance $spef
  }
} else {
  link_design $::env(PARTITION_DESIGN)
  read_spef [lindex $::env(PARTITION_SPEFS) 0]
  set instances [list $::env(PARTITION_DESIGN)]
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

proc owner {name} {
  global flat instances
  if {!$flat} { return [lindex $instances 0] }
  set head [lindex [split $name /] 0]
  return [expr {$head in $instances ? $head : ""}]
}

# register clock arrival, midway between early and late, as at_mean_arrival takes it
set clock [get_clocks $::env(CLOCK_PORT)]
set latencies {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
  set instance [owner [get_full_name $pin]]
  if {$instance eq ""} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} continue
  dict lappend latencies $instance [expr {($early + $late) / 2}]
}
set means {}
foreach instance $instances {
  if {![dict exists $latencies $instance]} { error "no clocked register in $instance" }
  set values [dict get $latencies $instance]
  dict set means $instance [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# input pins at the boundary
proc boundary_inputs {instance} {
  global flat
  set skip [list $::env(CLOCK_PORT) $::env(SCAN_ENABLE_PORT)]
  set found {}
  if {$flat} {
    foreach pin [get_pins $instance/*] {
      set port [get_name $pin]
      if {[get_property $pin direction] eq "input" && $port ni $skip} { lappend found $port $pin }
    }
  } else {
    foreach pin [all_inputs] {
      set port [get_name $pin]
      if {$port ni $skip} { lappend found $port $pin }
    }
  }
  return $found
}

proc earliest {objects} {
  set found ""
  foreach object $objects {
    foreach edge {rise fall} {
      set time [get_property $object arrival_min_$edge]
      if {[string is double -strict $time] && ($found eq "" || $time < $found)} { set found $time }
    }
  }
  return $found
}

# the path's last point before the partition: the driver's output, or the port alone
proc boundary_point {end instance port} {
  global flat
  set previous ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    if {$flat && [string first $instance/ $name] == 0} { break }
    set previous $point
    if {!$flat && $name eq $port} { break }
  }
  return $previous
}

proc startpoint_name {end} {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} { return [get_full_name $start] }
  return [get_full_name [get_cells -of_objects $start]]
}

proc number {value} {
  if {[string is double -strict $value]} { return [format %.2f $value] }
  return -
}

proc percentile {sorted share} {
  set rank [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
  return [lindex $sorted $rank]
}

set table [open $out/pins.tsv w]
puts $table [join {instance port kind rise fall d first_cell d_first_cell driver launch_clock driver_arrival hold_slack hold_endpoint} \t]
set rows {}
set untimed {}
set unmatched {}
foreach instance $instances {
  set mean [dict get $means $instance]
  set prefix [expr {$flat ? "$instance/" : ""}]
  foreach {port pin} [boundary_inputs $instance] {
    set kind [expr {[string match scan_in* $port] ? "scan" : "data"}]

    # earliest launch and worst hold end through the pin
    set source [expr {$flat ? "" : $pin}]
    set driver ""
    set hold ""
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_through $pin -path_delay min -group_path_count 20 -endpoint_path_count 4] {
        set point [boundary_point $end $instance $port]
        if {$point eq ""} continue
        if {$source eq ""} { set source [get_property $point pin] }
        set at [get_property $point arrival]
        if {$driver eq "" || $at < [lindex $driver 2]} {
          set driver [list [startpoint_name $end] [get_full_name [get_property $end startpoint_clock]] $at]
        }
        set slack [get_property $end slack]
        if {$hold eq "" || $slack < [lindex $hold 0]} {
          set hold [list $slack [get_full_name [get_property $end endpoint]]]
        }
      }
    }
    if {$driver eq ""} { set driver {- - -} }
    # a hierarchical pin reads the arrival of any leaf pin on its net, so flat the driver's is taken
    set arrival [expr {$source eq "" ? "" : [earliest [list $source]]}]
    if {$arrival eq ""} {
      lappend untimed $prefix$port
      continue
    }
    set rise [get_property $source arrival_min_rise]
    set fall [get_property $source arrival_min_fall]
    if {$flat && abs([lindex $driver 2] - $arrival) > 0.05} {
      lappend unmatched $prefix$port
      lset driver 0 "?[lindex $driver 0]"
    }
    set net [get_nets -quiet $prefix$port]
    set first_cell ""
    if {[llength $net]} { set first_cell [earliest [get_pins -quiet -of_objects $net -filter "direction == input"]] }

    set d [expr {$arrival - $mean}]
    set d_first -
    if {$first_cell ne ""} { set d_first [format %.2f [expr {$first_cell - $mean}]] }
    if {$hold eq ""} { set hold {- -} }
    lappend rows [list $instance $port $kind $d $d_first {*}$driver {*}$hold]
    lassign $driver start launch at
    lassign $hold slack endpoint
    puts $table [join [list $instance $port $kind [number $rise] [number $fall] [number $d] [number $first_cell] $d_first \
      $start $launch [number $at] [number $slack] $endpoint] \t]
  }
}
close $table
if {![llength $rows]} { error "no input pin measured" }

# d by partition and kind, then over all
set summary [open $out/summary.txt w]
puts $summary "mode $mode corner $corner, [expr {$flat ? "flat" : "partition alone"}]: d = earliest data arrival - mean register clock arrival (ps)"
puts $summary "arrival at [expr {$flat ? "the top driver's output" : "the port, before its driving cell"}]; first cell: at the partition's first input pins"
foreach instance $instances {
  puts $summary [format "mean clock %s %.2f over %d registers" $instance [dict get $means $instance] \
    [llength [dict get $latencies $instance]]]
}
if {!$flat} {
  # the SDC's own figures for the same partition
  set reference [lindex [at_mean_arrival [get_name $clock]] 3]
  puts $summary [format "signoff mean %.2f, reference %s early %.2f" [mean_clock_arrival [get_name $clock]] \
    [get_full_name $reference] [get_property $reference arrival_min_rise]]
}
foreach kind {data scan} {
  foreach group [expr {$flat ? [list {*}$instances all] : $instances}] {
    set chosen [lsearch -all -inline -index 2 $rows $kind]
    if {$group ne "all"} { set chosen [lsearch -all -inline -index 0 $chosen $group] }
    if {![llength $chosen]} continue
    set chosen [lsort -real -index 3 $chosen]
    set d [lmap row $chosen { lindex $row 3 }]
    set d_first [lsort -real [lsearch -all -inline -not [lmap row $chosen { lindex $row 4 }] -]]
    lassign [lindex $chosen 0] instance port - - - driver launch - slack
    puts $summary [format "%s %-12s pins %3d  min %7.2f  p5 %7.2f  p25 %7.2f  p50 %7.2f  max %7.2f  first cell min %7s  at %s/%s from %s (%s) hold %s" \
      $kind $group [llength $d] [lindex $d 0] [percentile $d 0.05] [percentile $d 0.25] [percentile $d 0.5] [lindex $d end] \
      [number [lindex $d_first 0]] $instance $port $driver $launch [number $slack]]
    set timed [lsearch -all -inline -not -index 8 $chosen -]
    if {[llength $timed]} {
      lassign [lindex [lsort -real -index 8 $timed] 0] instance port - d - - - - slack endpoint
      puts $summary [format "%s %-12s worst hold %.2f at %s behind %s/%s (d %.2f)" $kind $group $slack $endpoint $instance $port $d]
    }
  }
}
puts $summary "worst pins: d, hold slack and endpoint"
foreach row [lrange [lsort -real -index 3 $rows] 0 7] {
  lassign $row instance port kind d d_first driver launch at slack endpoint
  puts $summary [format "  %s/%s %s d %.2f from %s  hold %s at %s" $instance $port $kind $d $driver [number $slack] $endpoint]
}
puts $summary "untimed: [expr {[llength $untimed] ? $untimed : "none"}]"
if {[llength $unmatched]} { puts $summary "earliest launch not among the paths found (driver marked ?): $unmatched" }
close $summary
puts [read [open $out/summary.txt]]
