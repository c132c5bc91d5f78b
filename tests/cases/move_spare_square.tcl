source $::env(FLOW_DIR)/load.tcl

set core [$block getCoreArea]
set names {south-west south south-east west centre east north-west north north-east}
set square_width [expr {[$core dx] / 3.0}]
set square_height [expr {[$core dy] / 3.0}]
proc square_of {x y} {
  global core square_width square_height
  set column [expr {min(2, max(0, int(($x - [$core xMin]) / $square_width)))}]
  set row [expr {min(2, max(0, int(($y - [$core yMin]) / $square_height)))}]
  return [expr {3 * $row + $column}]
}

# logic cells and spare groups by square
set cells [lrepeat 9 0]
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst; continue }
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set square [square_of [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  lset cells $square [expr {[lindex $cells $square] + 1}]
}
proc group_square {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [square_of [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# from the square with the most logic to the one with the least
set order [lsort -integer -index 1 [lmap count $cells index {0 1 2 3 4 5 6 7 8} { list $index $count }]]
set target [lindex $order 0 0]
set source [lindex $order end 0]
set moved {}
dict for {group insts} $groups {
  if {[group_square $insts] == $source} { lappend moved $group }
}
if {![llength $moved]} { error "no spare group in [lindex $names $source], the square with the most logic" }

# a shift by whole squares keeps each group's place within its square
set dx [expr {round(($target % 3 - $source % 3) * $square_width)}]
set dy [expr {round(($target / 3 - $source / 3) * $square_height)}]
foreach group $moved {
  set insts [dict get $groups $group]
  # a FIRM cell does not move, so each is freed and fixed again
  foreach inst $insts {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
  }
  if {[group_square $insts] != $target} { error "$group did not land in [lindex $names $target]" }
}
puts "damage: [llength $moved] groups moved from [lindex $names $source] to [lindex $names $target]"

write_db $::env(DAMAGED_DB)
