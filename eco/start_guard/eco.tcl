source $::env(FLOW_DIR)/load.tcl
source $::env(ECO_QUERY)

set reports $::env(RESULTS)/reports
file mkdir $reports
set log [open $reports/17_eco.txt w]

# registers of the frozen layout by their netlist names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name in the frozen layout" }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is unconnected" }
  return $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# spare groups of the top (the partitions' own are inside their blocks)
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
puts $log "spare groups: [dict size $groups]"

set used {}
set changed {}
set table {}

proc touch {net} {
  if {$net ni $::changed} { lappend ::changed $net }
}

# The nearest group to the points that has free cells for one of the ways to build the term, each
# way a list of roles (inv is either inverter), the first way preferred at equal distance.
proc take_spares {ways points term} {
  set x 0
  set y 0
  foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
  set at [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set best {}
  dict for {group cells} $::groups {
    foreach way $ways {
      set picked {}
      foreach role $way {
        set found ""
        foreach name [expr {$role eq "inv" ? {inv0 inv1} : [list $role]}] {
          if {![dict exists $cells $name]} continue
          set inst [dict get $cells $name]
          if {$inst in $::used || $inst in $picked} continue
          set found $inst
          break
        }
        if {$found eq ""} { set picked {}; break }
        lappend picked $found
      }
      if {![llength $picked]} continue
      set length [distance $at [centre [lindex $picked 0]]]
      if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $picked $group] }
    }
  }
  if {$best eq ""} { error "eco: no free spares for $term" }
  lassign $best length picked group
  foreach inst $picked {
    lappend ::used $inst
    $inst setDoNotTouch 0
  }
  puts $::log [format "  %-14s %-36s %6.1f um from its pins" $term [lmap inst $picked { $inst getName }] \
    [expr {$length / double($::dbu)}]]
  return [list $picked $group]
}

proc tie_net {group kind} {
  return [find_net spare_g${group}_$kind]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    touch $old
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
  lappend ::table [list [$inst getName] $pin [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc places {args} {
  set points {}
  foreach item $args { lappend points [centre $item] }
  return $points
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { error "eco: [$net getName] has no driver" }
  return [$iterm getInst]
}

proc nearest_net {names point} {
  set best {}
  foreach name $names {
    set net [find_net $name]
    set length [distance $point [centre [driver_of $net]]]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
  }
  return [lindex $best 1]
}

# the router follows the edits below and routes only the nets they touch
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
global_route -start_incremental

puts $log "spares used, nearest free one of its role to the pins it connects:"

# AND2 as AO22 with B1 and B2 left tied low, or as NAND2 and inverter
proc and_gate {cells a b output} {
  if {[llength $cells] == 1} {
    connect [lindex $cells 0] A1 $a
    connect [lindex $cells 0] A2 $b
    connect [lindex $cells 0] Y $output
  } else {
    lassign $cells nand inverter
    connect $nand A $a
    connect $nand B $b
    set inner [new_net [$output getName]_n]
    connect $nand Y $inner
    connect $inverter A $inner
    connect $inverter Y $output
  }
}

# d | (a & b) as AO22 with B2 on the group's tie-high, or as AOI22 and inverter
proc and_or_gate {cells group a b d output} {
  set first [lindex $cells 0]
  connect $first A1 $a
  connect $first A2 $b
  connect $first B1 $d
  connect $first B2 [tie_net $group one]
  if {[llength $cells] == 1} {
    connect $first Y $output
  } else {
    set inner [new_net [$output getName]_n]
    connect $first Y $inner
    connect [lindex $cells 1] A $inner
    connect [lindex $cells 1] Y $output
  }
}

set seen [register u_config_registers.start_seen]
set started [register u_input_slice.started]
set start_gate [$block findInst $query_start_gate]
set launch [register u_config_registers.start_launch]
set bresp [register u_axi_lite_slave.axi_bresp\[1\]]
set rdata [register u_axi_lite_slave.axi_rdata\[3\]]
set left_and [find_net $query_left_and]
set rest [lmap name $query_left_rest { find_net $name }]
set rest_regs [lmap net $rest { driver_of $net }]

# receiving = left != 0: NAND2 of the largest AND of the count's QN and of the two bits it lacks
lassign [take_spares {{ao22} {nand inv}} [places {*}$rest_regs [driver_of $left_and]] left_pair] cells group
set pair [new_net eco_left_pair_zero]
and_gate $cells {*}$rest $pair
lassign [take_spares {{nand}} [places [driver_of $left_and] [lindex $cells 0]] receiving] cells group
set receiving [new_net eco_receiving]
connect $cells A $left_and
connect $cells B $pair
connect $cells Y $receiving
set receiving_gate $cells

# the one copy in cfg_clk, on the leaf and scan enable of start_launch, which it feeds
lassign [take_spares {{flop}} [places $launch $bresp $receiving_gate] sample] flop group
set copy_n [new_net eco_receiving_copy_n]
connect $flop D $receiving
connect $flop CLK [pin_net $launch CLK]
connect $flop SE [pin_net $launch SE]
connect $flop QN $copy_n

# a START refused while receiving does not launch: start_launch D = old D & ~copy
set launch_d [pin_net $launch D]
lassign [take_spares {{ao22}} [places $launch $flop] launch_gate] cells group
set launch_next [new_net eco_start_launch_next]
and_gate $cells $launch_d $copy_n $launch_next
connect $launch D $launch_next

lassign [take_spares {{inv}} [places $flop] copy] cells group
set copy [new_net eco_receiving_copy]
connect $cells A $copy_n
connect $cells Y $copy

# START acted on only while not started: the pulse's ~start_seen input becomes ~start_seen & ~started
lassign [take_spares {{nand inv} {ao22}} [places $start_gate $seen $started] start_gate] cells group
set armed [new_net eco_start_armed_n]
and_gate $cells [pin_net $seen QN] [pin_net $started QN] $armed
connect $start_gate $query_start_pin $armed

# and the refused START answers SLVERR: bresp[1] D = old D | (old launch D & copy)
set bresp_d [pin_net $bresp D]
lassign [take_spares {{ao22} {aoi22 inv}} [places $bresp $launch] bresp_gate] cells group
set bresp_next [new_net eco_bresp_next]
and_or_gate $cells $group $launch_d $copy $bresp_d $bresp_next
connect $bresp D $bresp_next

# STATUS bit 3: rdata[3] D = old D | (read issued & STATUS word & copy), its old read data there being 0
set rdata_d [pin_net $rdata D]
set not_status [nearest_net $query_not_status [centre $rdata]]
lassign [take_spares {{nor}} [places $rdata [driver_of $not_status]] status_term] cells group
set status_copy [new_net eco_status_copy]
connect $cells A $not_status
connect $cells B $copy_n
connect $cells Y $status_copy
set issued [nearest_net $query_read_issued [centre $rdata]]
lassign [take_spares {{ao22} {aoi22 inv}} [places $rdata $cells] rdata_gate] cells group
set rdata_next [new_net eco_rdata3_next]
and_or_gate $cells $group $issued $status_copy $rdata_d $rdata_next
connect $rdata D $rdata_next

# The copy joins chain 37 after the nearest cfg_clk chain register that has one follower: SI from
# that register's QN, and the follower takes the copy's QN.
set clock [pin_net $launch CLK]
set best {}
dict for {name inst} $registers {
  if {[string match spare_g* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![string match *cfg_clk* [$net getName]]} continue
  set followers {}
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { lappend followers $iterm }
  }
  if {[llength $followers] != 1} continue
  set length [distance [centre $inst] [centre $flop]]
  if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $inst [lindex $followers 0]] }
}
if {$best eq ""} { error "eco: no cfg_clk chain register with one follower" }
lassign $best length previous follower
connect $flop SI [pin_net $previous QN]
connect [$follower getInst] SI $copy_n
puts $log "chain: [$flop getName] after [$previous getName], before [[$follower getInst] getName]"

foreach inst $used { $inst setDoNotTouch 1 }

puts $log "connections made (instance pin net):"
foreach row $table { puts $log "  [join $row { }]" }

# the table of spares used, which the spare check holds the layout to
set file [open $reports/17_spares_used.txt w]
puts $file "# group role pin net, written by eco/start_guard/eco.tcl (make -f flow/eco.mk eco-layout)"
set rows {}
foreach row $table {
  lassign $row inst pin net
  if {[regexp {^spare_g(\d+)_(\w+)$} $inst -> group role]} { lappend rows [list $group $role $pin $net] }
}
foreach row [lsort -unique $rows] { puts $file [join $row { }] }
close $file

# only the nets whose pins changed are routed again, on M2 to M5
puts $log "nets touched: [llength $changed]"
set rerouted 0
foreach net $changed {
  puts $log "  [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts $log "wires taken up: $rerouted"
close $log

keep_to_layers $changed $::env(ECO_LAYERS)
global_route -end_incremental
detailed_route -output_drc $reports/17_eco_drc.rpt -droute_end_iter 64 -verbose 1

save_stage
