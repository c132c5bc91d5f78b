# Spare-cell groups (doc/plan.rst, Spare cells), placed by query before global placement and fixed,
# so that placement works around them. Each group spans two abutting rows, SPARE_GROUP giving the
# cells of each (role:master, the rows parted by '/'): in each row left to right in that order, with
# one free site on each side of a padded cell and unpadded cells at both ends, so that no neighbour
# the placer brings needs a gap. Candidate centres stand on a checkerboard of pitch SPARE_PITCH over
# the core, each moved to the nearest row position where the whole group fits. The groups kept reach
# every row site near the estimated cells within SPARE_REACH, and their count in each square of a 3
# by 3 grid follows that square's share of the cells.
# Inputs are tied to the group's tie cells, outputs stay open, and nothing joins a clock or a chain.

proc spare_masters {} {
  set rows {}
  set masters {}
  foreach entry [concat $::env(SPARE_GROUP) /] {
    if {$entry eq "/"} {
      if {[llength $masters]} { lappend rows $masters }
      set masters {}
      continue
    }
    lassign [split $entry :] role name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend masters [list $role $master]
  }
  if {[llength $rows] != 2} { error "spares: SPARE_GROUP gives [llength $rows] rows, not 2" }
  return $rows
}

# left to right: half the unpadded cells, the padded ones with a site between, the other half
proc spare_layout {masters padded site} {
  set plain {}
  set pads {}
  foreach entry $masters {
    if {[[lindex $entry 1] getName] in $padded} { lappend pads $entry } else { lappend plain $entry }
  }
  set half [expr {[llength $plain] / 2}]
  set order [concat [lrange $plain 0 [expr {$half - 1}]] $pads [lrange $plain $half end]]
  if {[llength $pads] && $half == 0} { error "spares: a group needs an unpadded cell at each end" }
  set layout {}
  set x 0
  set previous_padded 0
  foreach entry $order {
    set is_padded [expr {[[lindex $entry 1] getName] in $padded}]
    if {$is_padded || $previous_padded} { incr x $site }
    lappend layout [list {*}$entry $x]
    incr x [[lindex $entry 1] getWidth]
    set previous_padded $is_padded
  }
  return [list $layout $x]
}

# free spans of each row, in sites: the row less every placed instance and hard blockage on it
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach item $taken {
      lassign $item bx0 by0 bx1 by1
      if {$by1 <= $y0 || $by0 >= $y1} continue
      set next {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$bx1 <= $sx0 || $bx0 >= $sx1} { lappend next $span; continue }
        if {$bx0 > $sx0} { lappend next [list $sx0 $bx0] }
        if {$bx1 < $sx1} { lappend next [list $bx1 $sx1] }
      }
      set spans $next
    }
    lappend rows [list $row $y0 $y1 [$box xMin] $spans]
  }
  return $rows
}

# the free spans of the row that starts at y, that hold [x0, x1)
proc spare_upper_holds {rows y x0 x1} {
  foreach entry $rows {
    lassign $entry row y0 y1 origin spans
    if {$y0 != $y} continue
    foreach span $spans {
      if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} { return $row }
    }
  }
  return ""
}

# the nearest place for a group of width w over two rows, centred at (x, y): returns
# {row upper_row x_left y_low} or {}
proc spare_nearest {rows x y width site limit} {
  set best {}
  set best_distance $limit
  foreach entry $rows {
    lassign $entry row y0 y1 origin spans
    set dy [expr {abs($y1 - $y)}]
    if {$dy >= $best_distance} continue
    foreach span $spans {
      lassign $span sx0 sx1
      # sites of the row grid inside the span
      set first [expr {$origin + int(ceil(double($sx0 - $origin) / $site)) * $site}]
      set last [expr {$origin + int(floor(double($sx1 - $width - $origin) / $site)) * $site}]
      if {$last < $first} continue
      set want [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
      set left [expr {min(max($want, $first), $last)}]
      set distance [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$distance >= $best_distance} continue
      set upper [spare_upper_holds $rows $y1 $left [expr {$left + $width}]]
      if {$upper eq ""} {
        # the nearest position failed above: try each site of the span in order of distance
        for {set step $site} {$step <= $sx1 - $sx0} {incr step $site} {
          foreach candidate [list [expr {$left - $step}] [expr {$left + $step}]] {
            if {$candidate < $first || $candidate > $last} continue
            set d [expr {$dy + abs($candidate + $width / 2 - $x)}]
            if {$d >= $best_distance} continue
            set upper [spare_upper_holds $rows $y1 $candidate [expr {$candidate + $width}]]
            if {$upper ne ""} { set left $candidate; set distance $d; break }
          }
          if {$upper ne "" || $dy + $step >= $best_distance} break
        }
      }
      if {$upper eq ""} continue
      set best_distance $distance
      set best [list $row $upper $left $y0]
    }
  }
  return $best
}

proc spare_take {rows taken left width} {
  set out {}
  foreach entry $rows {
    lassign $entry r y0 y1 origin spans
    if {$r in $taken} {
      set next {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$left + $width <= $sx0 || $left >= $sx1} { lappend next $span; continue }
        if {$left > $sx0} { lappend next [list $sx0 $left] }
        if {$left + $width < $sx1} { lappend next [list [expr {$left + $width}] $sx1] }
      }
      set spans $next
    }
    lappend out [list $r $y0 $y1 $origin $spans]
  }
  return $out
}

# square of the 3 by 3 grid over the core that holds a point, row by row from the south-west
proc spare_square {core x y} {
  set column [expr {min(2, max(0, int(3 * ($x - [$core xMin]) / double([$core dx]))))}]
  set row [expr {min(2, max(0, int(3 * ($y - [$core yMin]) / double([$core dy]))))}]
  return [expr {3 * $row + $column}]
}

# Where the level's cells will stand: each square's share of them and the micrometre bins within
# SPARE_MARGIN (Manhattan) of a cell, a port or a pin of a macro or partition. The first placement
# and repair run inside an ECO journal and are undone, so that the real placement starts from the
# same database as before. Later repairs buffer the same long nets again, so each buffer that this
# repair adds counts SPARE_REPAIR_WEIGHT times.
proc spare_estimate {core} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set anchors {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set logic {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { dict set logic [$inst getName] 1 }
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  odb::dbDatabase_beginEco $block
  apply_padding
  global_placement -density $::env(PLACE_DENSITY)
  estimate_parasitics -placement
  repair_design
  set weights [lrepeat 9 0.0]
  set repaired 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend anchors [list $x $y]
    set weight 1.0
    if {![dict exists $logic [$inst getName]]} {
      set weight $::env(SPARE_REPAIR_WEIGHT)
      incr repaired
    }
    set square [spare_square $core $x $y]
    lset weights $square [expr {[lindex $weights $square] + $weight}]
  }
  odb::dbDatabase_undoEco $block
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { error "spares: the estimate was not undone" }
  }
  puts "spares: estimate of [dict size $logic] cells and $repaired repair buffers"

  set near {}
  set frontier {}
  foreach anchor $anchors {
    set bin [lmap value $anchor { expr {$value / $dbu} }]
    if {[dict exists $near $bin]} continue
    dict set near $bin 1
    lappend frontier $bin
  }
  for {set step 0} {$step < $::env(SPARE_MARGIN)} {incr step} {
    set next {}
    foreach bin $frontier {
      lassign $bin i j
      foreach neighbour [list [list [expr {$i + 1}] $j] [list [expr {$i - 1}] $j] [list $i [expr {$j + 1}]] [list $i [expr {$j - 1}]]] {
        if {[dict exists $near $neighbour]} continue
        dict set near $neighbour 1
        lappend next $neighbour
      }
    }
    set frontier $next
  }
  set total [tcl::mathop::+ {*}$weights]
  if {$total == 0} { error "spares: no cells in the estimate" }
  return [list [lmap weight $weights { expr {$weight / $total} }] $near]
}

# total groups over the squares, none below its floor, each further group to the square whose group
# share lies furthest below its cell share
proc spare_apportion {total shares floors} {
  set targets $floors
  for {set count [tcl::mathop::+ {*}$floors]} {$count < $total} {incr count} {
    set best 0
    set best_gap -Inf
    foreach share $shares target $targets index {0 1 2 3 4 5 6 7 8} {
      set gap [expr {$share - double($target) / $total}]
      if {$gap > $best_gap} { set best $index; set best_gap $gap }
    }
    lset targets $best [expr {[lindex $targets $best] + 1}]
  }
  return $targets
}

# largest gap between a square's group share and its cell share
proc spare_gap {targets shares} {
  set total [tcl::mathop::+ {*}$targets]
  set worst 0.0
  foreach share $shares target $targets {
    set worst [expr {max($worst, abs(double($target) / $total - $share))}]
  }
  return $worst
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[core_site] getWidth]
  set row_height [[core_site] getHeight]
  set padded [[odb::dbStringProperty_find $block padded_masters] getValue]
  set layouts {}
  set width 0
  foreach row_masters [spare_masters] {
    lassign [spare_layout $row_masters $padded $site] layout row_width
    lappend layouts $layout
    set width [expr {max($width, $row_width)}]
  }
  set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
  set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
  set core [$block getCoreArea]
  set square_names {south-west south south-east west centre east north-west north north-east}
  lassign [spare_estimate $core] cell_shares near
  set rows [spare_free_rows]

  # checkerboard points over the core, west to east, south to north
  set points {}
  for {set j 0} {$j * $pitch / 2 <= [$core dy]} {incr j} {
    set y [expr {[$core yMin] + $j * $pitch / 2}]
    set offset [expr {($j % 2) * $pitch / 2}]
    for {set x [expr {[$core xMin] + $offset}]} {$x <= [$core xMax]} {incr x $pitch} { lappend points [list $x $y] }
  }
  set centres {}
  set placed {}
  foreach point $points {
    lassign $point x y
    set spot [spare_nearest $rows $x $y $width $site [expr {$pitch / 2}]]
    if {![llength $spot]} continue
    lassign $spot row upper left y0
    set rows [spare_take $rows [list $row $upper] $left $width]
    lappend placed $spot
    lappend centres [list [expr {$left + $width / 2}] [expr {$y0 + $row_height}]]
  }
  set lattice [llength $placed]

  # samples: the free sites of every row near the estimated cells, a micrometre apart
  set samples {}
  set sample_rows {}
  foreach entry $rows {
    lassign $entry row y0 y1 origin spans
    set y [expr {($y0 + $y1) / 2}]
    set first [llength $samples]
    set xs {}
    foreach span $spans {
      lassign $span sx0 sx1
      for {set x $sx0} {$x < $sx1} {incr x $dbu} {
        if {![dict exists $near [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]} continue
        lappend samples [list $x $y]
        lappend xs $x
      }
    }
    if {[llength $xs]} { lappend sample_rows [list $y $first $xs] }
  }

  # a group for every sample out of reach, at the nearest place
  set added 0
  foreach sample $samples {
    lassign $sample x y
    set near 0
    foreach centre $centres {
      if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $reach} { set near 1; break }
    }
    if {$near} continue
    set spot [spare_nearest $rows $x $y $width $site $reach]
    if {![llength $spot]} { error "spares: no room for a group within reach of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])" }
    lassign $spot row upper left y0
    set rows [spare_take $rows [list $row $upper] $left $width]
    lappend placed $spot
    lappend centres [list [expr {$left + $width / 2}] [expr {$y0 + $row_height}]]
    incr added
  }

  # the share of the level's cells, and each square's room for groups at that share
  set candidate_squares [lmap centre $centres { spare_square $core {*}$centre }]
  set logic 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr logic }
  }
  set cells_per_group 0
  foreach layout $layouts { incr cells_per_group [llength $layout] }
  set floor [expr {int(ceil($::env(SPARE_SHARE) / 100.0 * $logic / $cells_per_group))}]
  set spread [expr {$::env(SPARE_SPREAD) / 100.0}]
  set room [lmap share $cell_shares { expr {int(floor(($share + $spread) * $floor))} }]

  # samples that each candidate reaches
  set reached {}
  foreach centre $centres {
    lassign $centre cx cy
    set hits {}
    foreach sample_row $sample_rows {
      lassign $sample_row y first xs
      set slack [expr {$reach - abs($y - $cy)}]
      if {$slack < 0} continue
      set low [expr {[lsearch -integer -sorted -bisect $xs [expr {$cx - $slack - 1}]] + 1}]
      set high [lsearch -integer -sorted -bisect $xs [expr {$cx + $slack}]]
      for {set index $low} {$index <= $high} {incr index} { lappend hits [expr {$first + $index}] }
    }
    lappend reached $hits
  }
  # options of each sample: the candidates that reach it
  set options [lrepeat [llength $samples] {}]
  set group 0
  foreach hits $reached {
    foreach index $hits { lset options $index [concat [lindex $options $index] $group] }
    incr group
  }
  set order {}
  set index 0
  foreach candidates $options {
    if {![llength $candidates]} { error "spares: a sample lies out of reach of every candidate" }
    lappend order [list $index [llength $candidates]]
    incr index
  }

  # Each sample still unreached, fewest options first, takes the candidate that reaches most
  # unreached samples, from a square with room left where one reaches it. A group in a square of
  # little logic counts against that square's share, so reach is met from the busier squares first.
  set counts [lrepeat [llength $samples] 0]
  set per_square [lrepeat 9 0]
  set chosen {}
  foreach entry [lsort -integer -index 1 $order] {
    set index [lindex $entry 0]
    if {[lindex $counts $index]} continue
    set best ""
    set best_key {-1 -1}
    foreach group [lindex $options $index] {
      set square [lindex $candidate_squares $group]
      set gain 0
      foreach hit [lindex $reached $group] { if {![lindex $counts $hit]} { incr gain } }
      set key [list [expr {[lindex $per_square $square] < [lindex $room $square]}] $gain]
      if {[lindex $key 0] > [lindex $best_key 0] || ([lindex $key 0] == [lindex $best_key 0] && $gain > [lindex $best_key 1])} {
        set best $group
        set best_key $key
      }
    }
    lappend chosen $best
    set square [lindex $candidate_squares $best]
    lset per_square $square [expr {[lindex $per_square $square] + 1}]
    foreach hit [lindex $reached $best] { lset counts $hit [expr {[lindex $counts $hit] + 1}] }
  }

  # groups that every sample they reach can spare, those of the fullest squares and fewest samples first
  set drop_order [lmap group $chosen {
    set square [lindex $candidate_squares $group]
    list $group [expr {[lindex $per_square $square] - [lindex $room $square]}] [llength [lindex $reached $group]]
  }]
  foreach entry [lsort -integer -index 1 -decreasing [lsort -integer -index 2 $drop_order]] {
    set group [lindex $entry 0]
    set needed 0
    foreach hit [lindex $reached $group] { if {[lindex $counts $hit] < 2} { set needed 1; break } }
    if {$needed} continue
    foreach hit [lindex $reached $group] { lset counts $hit [expr {[lindex $counts $hit] - 1}] }
    set chosen [lsearch -all -inline -not -exact $chosen $group]
    set square [lindex $candidate_squares $group]
    lset per_square $square [expr {[lindex $per_square $square] - 1}]
  }
  set for_reach [llength $chosen]

  # The total starts at the share of the level's cells and grows until no square's group share
  # lies more than SPARE_SPREAD points from its cell share.
  set total [expr {max($floor, [llength $chosen])}]
  set targets [spare_apportion $total $cell_shares $per_square]
  while {[spare_gap $targets $cell_shares] > $spread} {
    if {$total >= 2 * max($floor, [llength $chosen])} {
      error "spares: no total up to $total groups keeps every square within $::env(SPARE_SPREAD) points"
    }
    incr total
    set targets [spare_apportion $total $cell_shares $per_square]
  }

  # each square up to its target, every further group where its nearest group is farthest
  for {set square 0} {$square < 9} {incr square} {
    while {[lindex $per_square $square] < [lindex $targets $square]} {
      set best ""
      set best_distance -1
      for {set group 0} {$group < [llength $centres]} {incr group} {
        if {[lindex $candidate_squares $group] != $square || $group in $chosen} continue
        lassign [lindex $centres $group] x y
        set nearest Inf
        foreach other $chosen {
          lassign [lindex $centres $other] ox oy
          set nearest [expr {min($nearest, abs($ox - $x) + abs($oy - $y))}]
        }
        if {$nearest > $best_distance} { set best $group; set best_distance $nearest }
      }
      if {$best eq ""} {
        error "spares: the [lindex $square_names $square] square holds [lindex $per_square $square] candidates, [lindex $targets $square] wanted"
      }
      lappend chosen $best
      lset per_square $square [expr {[lindex $per_square $square] + 1}]
    }
  }
  foreach name $square_names share $cell_shares count $per_square {
    puts [format "spares: %-10s %5.1f%% of the cells, %2d groups (%4.1f%%)" $name [expr {100 * $share}] $count \
      [expr {100.0 * $count / [llength $chosen]}]]
  }
  set dropped [expr {[llength $placed] - [llength $chosen]}]
  set placed [lmap group [lsort -integer $chosen] { lindex $placed $group }]

  # cells, ties and the orientation of each row
  set cells 0
  set index 0
  foreach spot $placed {
    lassign $spot row upper left y0
    set group [format "spare_g%03d" $index]
    set insts {}
    foreach layout $layouts r [list $row $upper] {
      set orient [$r getOrient]
      set y [[$r getBBox] yMin]
      foreach entry $layout {
        lassign $entry role master offset
        set inst [odb::dbInst_create $block $master "${group}_$role"]
        $inst setOrient $orient
        $inst setLocation [expr {$left + $offset}] $y
        $inst setPlacementStatus FIRM
        dict set insts $role $inst
        incr cells
      }
    }
    set high [odb::dbNet_create $block "${group}_one"]
    set low [odb::dbNet_create $block "${group}_zero"]
    dict for {role inst} $insts {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set iterm [$inst getITerm $mterm]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[regexp {^tie_high} $role]} { $iterm connect $high }
          if {[regexp {^tie_low} $role]} { $iterm connect $low }
          continue
        }
        # NAND inputs high, all others low: every gate then rests with its output at a fixed level
        if {[regexp {^nand} $role]} { $iterm connect $high } else { $iterm connect $low }
      }
    }
    incr index
  }
  global_connect
  # the flops stay free of dont_touch, which would stop the tree builder
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
  }
  puts [format "spares: %d groups (%d on the checkerboard of %.1f um, %d added for reach, %d needed for reach, %d dropped), %d cells, %d other cells, group %.3f um wide" \
    $index $lattice $::env(SPARE_PITCH) $added $for_reach $dropped $cells $logic [expr {$width / double($dbu)}]]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
