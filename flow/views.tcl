source $::env(FLOW_DIR)/load.tcl

set views $::env(RESULTS)/views
file mkdir $views
set lef $views/$::env(DESIGN).lef
write_abstract_lef $lef
write_verilog $views/$::env(DESIGN).v

# M6 obstructed between the reserved tracks (index 0 mod 4), which stay open for the top.
# The obstruction is given the minimum width for spacing, or the top would keep a wide
# metal's distance from it and lose the tracks.
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set width [expr {[$die xMax] / double($dbu)}]
set group 0.256
set reach [expr {0.016 + 0.032}]
set rectangles {}
set low 0.0
for {set track 0.016} {$track < $top} {set track [expr {$track + $group}]} {
  set high [expr {$track - $reach}]
  if {$high > $low} { lappend rectangles [format "      RECT 0 %.3f %.3f %.3f ;" $low $width $high] }
  set low [expr {$track + $reach}]
}
if {$top > $low} { lappend rectangles [format "      RECT 0 %.3f %.3f %.3f ;" $low $width $top] }

set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set on_m6 0
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^LAYER (\S+)} $words -> layer]} { set on_m6 [expr {$layer eq "M6"}] }
  if {$in_obstruction && $words eq "END"} {
    lappend kept "    LAYER M6 DESIGNRULEWIDTH 0.032 ;" {*}$rectangles
    set in_obstruction 0
    set on_m6 0
  }
  if {!$on_m6} { lappend kept $line }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
puts "views: M6 obstructed in [llength $rectangles] bands"
