source $::env(FLOW_DIR)/load.tcl

set tech [ord::get_db_tech]
set padded [padded_masters]

# a cell moved against a padded flop
set flop ""
set mover ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$flop eq "" && [regexp {^SDF} $name] && $name in $padded} { set flop $inst }
  if {$mover eq "" && [regexp {^(NAND2|NOR2|INV)} $name] && $name ni $padded} { set mover $inst }
}
set box [$flop getBBox]
$mover setPlacementStatus PLACED
$mover setOrient [$flop getOrient]
$mover setLocation [$box xMax] [$box yMin]
puts "damage: [$mover getName] against [$flop getName]"

# a decap cell moved one site right, into the padding site of the padded cell beside it
set site [[core_site] getWidth]
set left_edges {}
foreach inst [$block getInsts] {
  if {$inst eq $flop || [[$inst getMaster] getName] ni $padded} continue
  set box [$inst getBBox]
  dict set left_edges "[$box yMin] [$box xMin]" $inst
}
set decap ""
foreach inst [$block getInsts] {
  if {![string match DECAP* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set key "[$box yMin] [expr {[$box xMax] + $site}]"
  if {[dict exists $left_edges $key]} {
    set decap $inst
    set target [dict get $left_edges $key]
    break
  }
}
if {$decap eq ""} { error "no decap cell beside a padding site" }
$decap setLocation [expr {[$box xMin] + $site}] [$box yMin]
puts "damage: [$decap getName] in the padding site left of [$target getName]"

# 5 um of M3 on the clock port's net, which feeds the root buffer
proc add_segment {net layer x_low y_low x_high y_high} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x_low $y_low
  $encoder addPoint $x_high $y_high
  $encoder end
}
set net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set box [[$net getWire] getBBox]
set x [expr {[$box xMin] + $dbu}]
set y [expr {[$box yMin] + $dbu}]
add_segment $net [$tech findLayer M3] $x $y $x [expr {$y + 5 * $dbu}]
puts "damage: 5 um of M3 on [$net getName]"

# a signal wire along a reserved track of the level's reserved layer (M6 across the partition, M7
# up the top): the 401st track, one of every four from the first
set reserved [$tech findLayer $::env(RESERVED_LAYER)]
set horizontal [expr {[$reserved getDirection] eq "HORIZONTAL"}]
set grid [$block findTrackGrid $reserved]
set track [lindex [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] 400]
foreach candidate [$block getNets] {
  if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"} { set signal $candidate; break }
}
if {$horizontal} {
  add_segment $signal $reserved [expr {20 * $dbu}] $track [expr {30 * $dbu}] $track
} else {
  add_segment $signal $reserved $track [expr {20 * $dbu}] $track [expr {30 * $dbu}]
}
puts "damage: [$signal getName] on the $::env(RESERVED_LAYER) track at $track"

write_db $::env(DAMAGED_DB)
