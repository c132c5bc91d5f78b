source $::env(FLOW_DIR)/load.tcl

set share_low 1.5
set share_high 2.5
set reach_limit 30.0
set decap_floor 50.0
set spread_limit 5.0
set results {}

proc um {value} { return [expr {$value / double($::dbu)}] }
proc judge {rule misses} {
  dict set ::results $rule [llength $misses]
  foreach miss [lrange $misses 0 19] { puts "  MISS $rule: $miss" }
  if {[llength $misses] > 20} { puts "  ... and [expr {[llength $misses] - 20}] more" }
  puts "$rule: [expr {[llength $misses] ? "FAIL" : "PASS"}] ([llength $misses] misses)"
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc open_output {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

puts "spares on $::env(INPUT_DB)"

# A metal-only ECO's table (group role pin net) names the spares it used and their pins' nets; those
# groups are no longer complete, and the reach of the rest is reported without a limit.
set eco_pins {}
if {[info exists ::env(SPARE_ECO_TABLE)]} {
  set file [open $::env(SPARE_ECO_TABLE)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 4} { error "spares: unreadable ECO table line: $line" }
    lassign $line group role pin net
    dict set eco_pins spare_g${group}_$role $pin $net
  }
  close $file
  if {![dict size $eco_pins]} { error "spares: the ECO table $::env(SPARE_ECO_TABLE) is empty" }
  puts "ECO table: [dict size $eco_pins] spares used"
}

# placed standard cells, spare groups and fill
set cells {}
set groups {}
set decap 0.0
set filler 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DECAP* $name]} { set decap [expr {$decap + $area}]; continue }
  if {[string match FILLER* $name]} { set filler [expr {$filler + $area}]; continue }
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
  if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* $name]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lappend cells $inst
}

# share
set spare_count 0
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} { incr spare_count }
}
set share [expr {[llength $cells] ? 100.0 * $spare_count / [llength $cells] : 0.0}]
puts [format "spares: %d cells in %d groups, %d placed standard cells, share %.2f%%" \
  $spare_count [dict size $groups] [llength $cells] $share]
set misses {}
if {$share < $share_low || $share > $share_high} {
  lappend misses [format "%.2f%% outside %.1f%% to %.1f%%" $share $share_low $share_high]
}
judge share $misses

# groups: cells, placement, ties and open outputs
set kinds {
  "scan flop" {^SDF} inverter {^INV} buffer {^BUF} NAND2 {^NAND2} NOR2 {^NOR2} "AOI22 or OAI22" {^(AOI22|OAI22)}
  "XOR or XNOR" {^(XOR2|XNOR2)} "AO22 or mux" {^(AO22|MUX2)} TIEHI {^TIEHI} TIELO {^TIELO}
}
set complete {}
set used_groups {}
set misses {}
if {[dict size $groups] == 0} { lappend misses "no spare groups in the layout" }
dict for {group insts} $groups {
  set faults {}
  set names [lmap inst $insts { [$inst getMaster] getName }]
  foreach {kind pattern} $kinds {
    if {[lsearch -regexp $names $pattern] < 0} { lappend faults "no $kind" }
  }
  set ties [list ${group}_one ${group}_zero]
  set used 0
  foreach inst $insts {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} { lappend faults "[$inst getName] $status" }
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    set table {}
    if {[dict exists $eco_pins [$inst getName]]} {
      set table [dict get $eco_pins [$inst getName]]
      incr used
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      if {[dict exists $table [$mterm getName]]} {
        set wanted [dict get $table [$mterm getName]]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
          lappend faults "$pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}], the ECO table gives $wanted"
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend faults "$pin open"
        } elseif {[$net getName] ni $ties} {
          lappend faults "$pin on [$net getName]"
        }
      } elseif {![open_output $iterm]} {
        lappend faults "$pin drives [$net getName]"
      }
    }
  }
  foreach {suffix tie} {one TIEHI zero TIELO} {
    set net [$block findNet ${group}_$suffix]
    if {$net eq "NULL"} { lappend faults "no net ${group}_$suffix"; continue }
    set drivers [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }]
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || $driver ni $insts || ![string match $tie* [[$driver getMaster] getName]]} {
      lappend faults "${group}_$suffix not driven by the group's $tie alone"
    }
  }
  if {[llength $faults] > 4} { set faults [linsert [lrange $faults 0 3] end "[llength $faults] faults in all"] }
  if {[llength $faults]} {
    lappend misses "$group: [join $faults {, }]"
    continue
  }
  if {$used} {
    dict set used_groups $group $used
    continue
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict set complete $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
puts "groups: [dict size $complete] complete of [dict size $groups], [dict size $used_groups] used by the ECO"
dict for {name pins} $eco_pins {
  if {[$block findInst $name] eq "NULL"} { lappend misses "$name of the ECO table is not in the layout" }
}
judge groups $misses

# flops: clock and scan input tied, output open
set flops 0
set misses {}
dict for {group insts} $groups {
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[dict exists $eco_pins [$inst getName]]} continue
    incr flops
    foreach pin {CLK SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ni [list ${group}_one ${group}_zero]} {
        lappend misses "[$inst getName]/$pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![open_output $iterm]} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
}
puts "flops: $flops spare flops"
judge flops $misses

# reach from every other cell to the nearest complete group
set limit [expr {$reach_limit * $dbu}]
set worst -1
set worst_cell ""
set misses {}
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} continue
  lassign [centre [$inst getBBox]] x y
  set nearest Inf
  set nearest_group ""
  dict for {group point} $complete {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $nearest} { set nearest $distance; set nearest_group $group }
  }
  if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
  if {$nearest > $limit} {
    lappend misses [format "%s %.1f um from %s" [$inst getName] [um $nearest] $nearest_group]
  }
}
if {$worst_cell eq ""} {
  lappend misses "no cell to reach"
  puts "reach: no cells"
} elseif {[dict size $complete] == 0} {
  set misses [list "no complete group for any of [llength $misses] cells"]
  puts "reach: no complete group"
} else {
  puts [format "reach: worst %.1f um at %s, limit %.1f um" [um $worst] $worst_cell $reach_limit]
}
if {[dict size $eco_pins] && [dict size $complete]} {
  puts [format "reach: after the ECO %d cells beyond %.1f um, worst %.1f um, reported and not held" \
    [llength $misses] $reach_limit [um $worst]]
} else {
  judge reach $misses
}

# groups by square of a 3 by 3 grid over the core, against the logic cells there
set core [$block getCoreArea]
set square_names {south-west south south-east west centre east north-west north north-east}
proc square_of {core x y} {
  set column [expr {min(2, max(0, int(3 * ($x - [$core xMin]) / double([$core dx]))))}]
  set row [expr {min(2, max(0, int(3 * ($y - [$core yMin]) / double([$core dy]))))}]
  return [expr {3 * $row + $column}]
}
set square_groups [lrepeat 9 0]
set square_cells [lrepeat 9 0]
dict for {group insts} $groups {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set square [square_of $core [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
  lset square_groups $square [expr {[lindex $square_groups $square] + 1}]
}
foreach inst $cells {
  if {[string match spare_* [$inst getName]]} continue
  set square [square_of $core {*}[centre [$inst getBBox]]]
  lset square_cells $square [expr {[lindex $square_cells $square] + 1}]
}
set group_total [dict size $groups]
set cell_total [tcl::mathop::+ {*}$square_cells]
set misses {}
if {$group_total == 0 || $cell_total == 0} {
  lappend misses "$group_total groups and $cell_total logic cells, nothing to compare"
} else {
  foreach name $square_names groups_here $square_groups cells_here $square_cells {
    set group_share [expr {100.0 * $groups_here / $group_total}]
    set cell_share [expr {100.0 * $cells_here / $cell_total}]
    set line [format "%s %.1f%% of groups (%d of %d), %.1f%% of cells (%d of %d)" $name $group_share $groups_here \
      $group_total $cell_share $cells_here $cell_total]
    puts "spread: $line"
    if {abs($group_share - $cell_share) > $spread_limit} { lappend misses "$line, apart by more than $spread_limit points" }
  }
}
judge spread $misses

# decap share of the fill
set fill [expr {$decap + $filler}]
set decap_share [expr {$fill > 0 ? 100.0 * $decap / $fill : 0.0}]
puts [format "fill: decap %.1f um2, filler %.1f um2, decap %.1f%%" $decap $filler $decap_share]
set misses {}
if {$fill == 0} {
  lappend misses "no decap or filler cells"
} elseif {$decap_share < $decap_floor} {
  lappend misses [format "decap %.1f%% below %.0f%%" $decap_share $decap_floor]
}
judge decap $misses

set failed 0
dict for {rule count} $results { if {$count} { incr failed } }
puts "[expr {[dict size $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
