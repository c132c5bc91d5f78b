set platform $::env(PLATFORM_DIR)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
# the slow corner, or the one corner that LIB_CORNER names: a timing view is written in a session
# that holds its own corner's libraries alone, so that it also takes their nominal conditions
set lib_kit SS
if {[info exists ::env(LIB_CORNER)]} {
  set lib_kit [dict get {slow SS typical TT fast FF} $::env(LIB_CORNER)]
}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_kit}_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# design
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# router commands without an OpenROAD equivalent
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Hold repair may take the kit's delay cells, which the platform bars from every other step: their
# small drive is a poor repeater, and the bar came from the router's pin access on the weakest cells.
proc repair_hold {margin} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin
  set_dont_use $::env(HOLD_CELLS)
}

proc save_stage {} {
  write_db $::env(RESULTS)/$::env(STAGE).odb
  write_def $::env(RESULTS)/$::env(STAGE).def
}

# one site either side of flops, clock gates and cells with four or more M1 signal pins
proc padded_masters {} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      set m1_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set on_m1 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "M1"} { set on_m1 1 }
          }
        }
        incr m1_pins $on_m1
      }
      set name [$master getName]
      if {[regexp {^(DFF|SDF|ICG)} $name] || $m1_pins >= 4} { lappend padded $name }
    }
  }
  return $padded
}

proc apply_padding {} {
  set padded [odb::dbStringProperty_find [ord::get_db_block] padded_masters]
  set_placement_padding -masters [$padded getValue] -left 1 -right 1
}

proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} { return $site }
  }
  error "no core site"
}

proc scan_twin {name} {
  regsub {^DFFHQN(x[0-9])} $name {SDFH\1} name
  return $name
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# the clock gate that drives a memory's clock pin alone, its own clock pin on the port's net
proc memory_gate {pin clock_net} {
  set name [[$pin getInst] getName]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]]} { error "memory clocks: $name is not driven by a clock gate" }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { error "memory clocks: the gate of $name drives more than its clock pin" }
  if {[[$gate findITerm CLK] getNet] ne $clock_net} { error "memory clocks: the gate of $name is not on the clock port's net" }
  return $gate
}

# clock nets above the leaves: from the ports through buffers, inverters and clock gates, every net
# that reaches no register, clock gate or memory
proc upper_clock_nets {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports { lappend queue [[$block findBTerm $port] getNet] }
  set seen {}
  set upper {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::env(MACROS) || [regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} { set leaf 1 }
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {!$leaf} { lappend upper $net }
  }
  return $upper
}

# guide length of those nets by layer, pin stacks of one gcell left out
proc report_clock_guides {nets range file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  lassign [lmap name [split $range -] { [$tech findLayer $name] getRoutingLevel }] low high
  set layers {}
  for {set level $low} {$level <= $high} {incr level} { lappend layers [[$tech findRoutingLayer $level] getName] }
  set lengths {}
  set off {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {[$box dx] == [$box dy]} continue
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      if {$layer ni $layers} { dict lappend off [$net getName] [format "%s %.2f" $layer $length] }
    }
  }
  set out [open $file w]
  puts $out "clock guides: [llength $nets] nets above the leaves, allowed $layers"
  foreach layer [lsort [dict keys $lengths]] { puts $out [format "clock guides: %.1f um on %s" [dict get $lengths $layer] $layer] }
  puts $out "clock guides: [dict size $off] nets with guides on other layers"
  dict for {name pieces} $off { puts $out "  $name: [join $pieces {, }]" }
  close $out
}
