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

# cells that only their nearest group reaches
set stranded {}
foreach cell $cells {
  lassign $cell name x y
  set first Inf
  set second Inf
  set nearest ""
  dict for {group point} $centres {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set nearest $group
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {$first <= $limit && $second > $limit} { dict lappend stranded $nearest $name }
}
if {[dict size $stranded] == 0} { error "no group whose loss leaves a cell out of reach" }
set chosen ""
dict for {group names} $stranded {
  if {$chosen eq "" || [llength $names] > [llength [dict get $stranded $chosen]]} { set chosen $group }
}

# the spares and their nets are dont_touch, which stops their removal
set doomed [lmap inst [$block getInsts] { expr {[string match ${chosen}_* [$inst getName]] ? $inst : [continue]} }]
set nets {}
foreach suffix {one zero} {
  set net [$block findNet ${chosen}_$suffix]
  if {$net ne "NULL"} { lappend nets $net }
}
foreach object [concat $doomed $nets] { $object setDoNotTouch 0 }
foreach inst $doomed { odb::dbInst_destroy $inst }
foreach net $nets { odb::dbNet_destroy $net }
set names [dict get $stranded $chosen]
puts "damage: $chosen dropped of [dict size $groups] groups, [llength $names] cells out of reach such as [lindex $names 0]"

write_db $::env(DAMAGED_DB)
