source $::env(FLOW_DIR)/load.tcl

set limit [expr {30.0 * $dbu}]

# group centres and the cells they serve
set groups {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} { dict lappend groups $group [$inst getBBox]; continue }
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set centres {}
dict for {group boxes} $groups {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# The groups within reach of each cell; the fewest groups that reach some cell alone are dropped,
# those that strand the most cells among equals.
set sets {}
foreach cell $cells {
  lassign $cell name x y
  set reaching {}
  dict for {group point} $centres {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} { lappend reaching $group }
  }
  if {[llength $reaching]} { dict lappend sets $reaching $name }
}
if {[dict size $sets] == 0} { error "no cell within reach of a group" }
set chosen ""
dict for {reaching names} $sets {
  if {$chosen eq "" || [llength $reaching] < [llength $chosen] ||
      ([llength $reaching] == [llength $chosen] && [llength $names] > [llength [dict get $sets $chosen]])} {
    set chosen $reaching
  }
}
set stranded {}
dict for {reaching names} $sets {
  set inside 1
  foreach group $reaching { if {$group ni $chosen} { set inside 0; break } }
  if {$inside} { lappend stranded {*}$names }
}

# the spares and their nets are dont_touch, which stops their removal
set doomed {}
set nets {}
foreach group $chosen {
  foreach inst [$block getInsts] {
    if {[string match ${group}_* [$inst getName]]} { lappend doomed $inst }
  }
  foreach suffix {one zero} {
    set net [$block findNet ${group}_$suffix]
    if {$net ne "NULL"} { lappend nets $net }
  }
}
foreach object [concat $doomed $nets] { $object setDoNotTouch 0 }
foreach inst $doomed { odb::dbInst_destroy $inst }
foreach net $nets { odb::dbNet_destroy $net }
puts "damage: [llength $chosen] of [dict size $groups] groups dropped ($chosen), [llength $stranded] cells out of reach such as [lindex $stranded 0]"

write_db $::env(DAMAGED_DB)
