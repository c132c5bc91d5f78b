set parasitics {estimate_parasitics -placement}

proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

proc place_buffer {name master x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# last net of a chain of buffers named by the pattern
proc chain_end {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {![regexp $pattern [[[lindex [input_pins $net] 0] getInst] getName]]} { return $net }
  }
  error "no chain $pattern"
}

# A chain of buffers goes in ahead of the given loads, one stage at a time, for as long as each
# stage brings the later corner's miss down.
proc miss {aim measure} {
  tcl::mathfunc::max {*}[lmap scene {slow fast} { expr {abs([$aim $scene] - [$measure $scene])} }]
}
proc balance {net loads aim measure master places prefix} {
  foreach scene {slow fast} {
    puts [format "clock balance %s: %s aim %.1f ps, measured %.1f ps" $prefix $scene [$aim $scene] [$measure $scene]]
  }
  set miss [miss $aim $measure]
  set start $miss
  set count 0
  foreach place $places {
    set name ${prefix}_$count
    set next [place_buffer $name $master {*}$place $net]
    move_loads $loads $next
    {*}$::parasitics
    set trial [miss $aim $measure]
    if {$trial >= $miss} {
      move_loads $loads $net
      odb::dbInst_destroy [[ord::get_db_block] findInst $name]
      odb::dbNet_destroy $next
      {*}$::parasitics
      break
    }
    set miss $trial
    set net $next
    incr count
  }
  puts [format "clock balance %s: %d buffers, worst corner %.1f ps off, from %.1f" $prefix $count $miss $start]
}

# Short stages come off the end of a chain for as long as each brings the later corner's miss down,
# judged by the delay of the stage itself.
proc shorten {pattern short aim measure} {
  set count 0
  while 1 {
    set net [chain_end $pattern]
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {![regexp $short [$inst getName]]} break
    set input [[$inst findITerm A] getNet]
    set predicted [tcl::mathfunc::max {*}[lmap scene {slow fast} {
      set stage [expr {[arrival [get_pins [$inst getName]/Y] $scene] - [arrival [get_pins [$inst getName]/A] $scene]}]
      expr {abs([$aim $scene] - [$measure $scene] + $stage)}
    }]]
    if {$predicted >= [miss $aim $measure]} break
    move_loads [input_pins $net] $input
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    {*}$::parasitics
    incr count
  }
  puts [format "clock balance %s: %d stages taken out, worst corner %.1f ps off" $pattern $count [miss $aim $measure]]
}

# The last short stage of a chain takes the cell among the given ones that brings the later corner's
# miss down most. A stage taken out or added moves the chain by 10 to 20 ps, a size by a few.
proc resize_end {pattern short masters aim measure} {
  set net [chain_end $pattern]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
  }
  if {![regexp $short [$inst getName]]} { return }
  set start [miss $aim $measure]
  set best [list $start [[$inst getMaster] getName]]
  $inst setDoNotTouch 0
  foreach name $masters {
    $inst swapMaster [[ord::get_db] findMaster $name]
    {*}$::parasitics
    set trial [miss $aim $measure]
    if {$trial < [lindex $best 0]} { set best [list $trial $name] }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  $inst setDoNotTouch 1
  {*}$::parasitics
  puts [format "clock balance %s: %s as %s, worst corner %.1f ps off, from %.1f" $pattern [$inst getName] \
    [lindex $best 1] [lindex $best 0] $start]
}

# mean register arrivals of the partitions, the top and cfg_clk
proc partition_mean {scene} {
  set pins [get_pins u_antenna_*/clk]
  set total 0.0
  foreach pin $pins { set total [expr {$total + [arrival $pin $scene]}] }
  expr {$total / [llength $pins]}
}
proc partition_registers {scene} {
  expr {[partition_mean $scene] + [lindex $::env(PARTITION_CLOCK_MEAN) [lsearch {slow fast} $scene]]}
}
proc top_registers {scene} { mean_clock_arrival clk $scene }
proc config_registers {scene} { mean_clock_arrival cfg_clk $scene }

# Clock pins of the registers at the crossings between clk and cfg_clk, each clock's own. cfg_clk is
# aimed at clk there rather than at the mean of every register: the clk registers at the crossings
# sit in the west column, and their mean came 16 to 26 ps off the top's.
proc crossing_pins {} {
  if {[info exists ::crossing_pins]} { return $::crossing_pins }
  set domains {}
  foreach clock {clk cfg_clk} {
    foreach pin [get_fanout -from [get_ports $clock] -endpoints_only] {
      if {[regexp {/CLK$} [get_full_name $pin]]} { dict set domains [get_full_name $pin] $clock }
    }
  }
  set found {clk {} cfg_clk {}}
  dict for {pin clock} $domains {
    if {$clock ne "cfg_clk"} continue
    set inst [string range $pin 0 end-4]
    set far {}
    foreach end [get_fanout -from [get_pins -quiet $inst/QN] -endpoints_only] {
      lappend far [regsub {/[^/]+$} [get_full_name $end] /CLK]
    }
    foreach start [get_fanin -to [get_pins -quiet $inst/D] -startpoints_only] {
      lappend far [get_full_name $start]
    }
    foreach other $far {
      if {[dict exists $domains $other] && [dict get $domains $other] eq "clk"} {
        dict lappend found cfg_clk $pin
        dict lappend found clk $other
      }
    }
  }
  foreach clock {clk cfg_clk} { dict set found $clock [lsort -unique [dict get $found $clock]] }
  if {![llength [dict get $found clk]]} { error "no register pairs between clk and cfg_clk" }
  puts "crossings: [llength [dict get $found cfg_clk]] cfg_clk and [llength [dict get $found clk]] clk registers"
  set ::crossing_pins $found
}
proc crossing_mean {clock scene} {
  set pins [dict get [crossing_pins] $clock]
  set total 0.0
  foreach pin $pins { set total [expr {$total + [arrival [get_pins $pin] $scene]}] }
  expr {$total / [llength $pins]}
}
proc crossing_clk {scene} { crossing_mean clk $scene }
proc crossing_config {scene} { crossing_mean cfg_clk $scene }
