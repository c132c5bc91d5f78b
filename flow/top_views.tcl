source $::env(FLOW_DIR)/load.tcl

# The top's hand-off views for chip integration: its abstract, once, and its timing model for one
# corner a session, or the faster models take the slow clock-to-output. The partitions are timed by
# their own views of the same corner.
set views $::env(RESULTS)/handoff
file mkdir $views
set corner $::env(CORNER)
if {$corner eq "abstract"} {
  set lef $views/$::env(DESIGN).lef
  write_abstract_lef $lef
  write_verilog $views/$::env(DESIGN).v

  # M7 obstructed between the reserved tracks (every fourth from the first), which stay open for the
  # chip's routes across the block. As in the partition's view, the obstruction is given the minimum
  # width for spacing, or the chip would keep a wide metal's distance from it and lose the tracks.
  set layer [[ord::get_db_tech] findLayer M7]
  if {[$layer getDirection] ne "VERTICAL"} { error "M7 is expected vertical" }
  set tracks [[$block findTrackGrid $layer] getGridX]
  set step [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0])}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set die [$block getDieArea]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  set rectangles {}
  set low [$die xMin]
  for {set track [lindex $tracks 0]} {$track <= [lindex $tracks end]} {incr track $step} {
    set high [expr {$track - $reach}]
    if {$high > $low} {
      lappend rectangles [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] $bottom [expr {$high / double($dbu)}] $top]
    }
    set low [expr {$track + $reach}]
  }
  if {[$die xMax] > $low} {
    lappend rectangles [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {$low / double($dbu)}] $bottom [expr {[$die xMax] / double($dbu)}] $top]
  }

  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obstruction 0
  set on_m7 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^LAYER (\S+)} $words -> name]} { set on_m7 [expr {$name eq "M7"}] }
    if {$in_obstruction && $words eq "END"} {
      lappend kept [format "    LAYER M7 DESIGNRULEWIDTH %.3f ;" [expr {[$layer getWidth] / double($dbu)}]] {*}$rectangles
      set in_obstruction 0
      set on_m7 0
    }
    if {!$on_m7} { lappend kept $line }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: M7 obstructed in [llength $rectangles] bands"
  exit
}

# this corner's libraries alone are loaded (LIB_CORNER in flow/load.tcl); the partition's view of
# the same corner joins them
if {$::env(LIB_CORNER) ne $corner} { error "views: LIB_CORNER $::env(LIB_CORNER) against CORNER $corner" }
read_liberty $::env(PARTITION_VIEWS)_$corner.lib

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
