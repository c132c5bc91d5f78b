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
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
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
