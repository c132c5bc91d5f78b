source $::env(FLOW_DIR)/load.tcl

# inputs, then the clock, then outputs, each bus in bit order
proc port_key {bterm} {
  set name [$bterm getName]
  set bus $name
  set bit 0
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  set rank [expr {[$bterm getIoType] eq "INPUT" ? 0 : 2}]
  if {[$bterm getSigType] eq "CLOCK" || $name eq $::env(CLOCK_PORT)} { set rank 1 }
  return [list $rank $bus $bit $name]
}
set keys {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend keys [port_key $bterm]
}
set keys [lsort -integer -index 2 $keys]
set keys [lsort -dictionary -index 1 $keys]
set keys [lsort -integer -index 0 $keys]

# M5 tracks clear of the power straps, centred on the south edge
set pitch [expr {$::env(PIN_TRACKS) * 0.048}]
set strap_pitch $::env(PDN_M5_PITCH)
set strap_start [expr {$::env(PDN_M5_OFFSET) - 0.048}]
set strap_end [expr {$::env(PDN_M5_OFFSET) + 2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) + 0.048}]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set span [expr {[llength $keys] * $pitch * 1.1}]
set x [expr {0.012 + 0.048 * round(($width - $span) / 2 / 0.048)}]
set first $x
foreach key $keys {
  while {1} {
    set phase [expr {fmod($x, $strap_pitch)}]
    if {$phase < $strap_start || $phase > $strap_end} break
    set x [expr {$x + 0.048}]
  }
  place_pin -pin_name [lindex $key 3] -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "pins: %d on the south edge, %.3f to %.3f um" [llength $keys] $first [expr {$x - $pitch}]]

save_stage
