# Fill (doc/plan.rst, Fill and decap). The free site on each side of a padded cell takes a one-site
# filler, since a decap cell's own first metal there would stand as close to the padded cell as an
# abutting neighbour. Every other gap takes the decap cells that cover most of it, the larger
# first among equal covers, and fillers in the rest; each cell takes the threshold flavour of the
# cell on its left (on its right at a row's start).
proc fill_masters {names} {
  set masters {}
  foreach name $names {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "fill: no master $name" }
    lappend masters $master
  }
  return $masters
}

# decap widths in sites that cover most of n sites, larger first
proc decap_cover {n sizes} {
  set best [list 0]
  set choice [list 0]
  for {set i 1} {$i <= $n} {incr i} {
    set value [lindex $best [expr {$i - 1}]]
    set pick 0
    foreach size $sizes {
      if {$size > $i} continue
      set candidate [expr {$size + [lindex $best [expr {$i - $size}]]}]
      if {$candidate > $value} { set value $candidate; set pick $size }
    }
    lappend best $value
    lappend choice $pick
  }
  set cover {}
  set i $n
  while {$i > 0} {
    set pick [lindex $choice $i]
    if {$pick == 0} { incr i -1; continue }
    lappend cover $pick
    incr i -$pick
  }
  return [lsort -integer -decreasing $cover]
}

proc fill_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[core_site] getWidth]
  set padded [[odb::dbStringProperty_find $block padded_masters] getValue]

  # flavour -> {decap masters largest first} {filler two sites} {filler one site}
  set flavours {}
  foreach flavour {L SL} {
    set decaps {}
    foreach name $::env(FILL_CELLS) {
      if {[string match DECAP*_ASAP7_75t_$flavour $name]} { lappend decaps $name }
    }
    set decaps [lsort -command {apply {{a b} {
      expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}
    }}} $decaps]
    dict set flavours $flavour decaps [fill_masters $decaps]
    dict set flavours $flavour fillers [fill_masters [lmap name $::env(FILL_CELLS) {
      expr {[string match FILLER*_ASAP7_75t_$flavour $name] ? $name : [continue]}
    }]]
  }

  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach y [dict keys $pieces] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend cells $y [list [$box xMin] [$box xMax] [$master getName]]
      }
    }
  }

  set count 0
  set padding 0
  set decap_area 0
  set filler_area 0
  dict for {y row_pieces} $pieces {
    set row_cells [expr {[dict exists $cells $y] ? [lsort -integer -index 0 [dict get $cells $y]] : {}}]
    foreach piece $row_pieces {
      lassign $piece low high orient
      # gaps of the piece, each with the cells on either side
      set gaps {}
      set cursor $low
      set left_name ""
      foreach cell $row_cells {
        lassign $cell x0 x1 name
        if {$x1 <= $low || $x0 >= $high} continue
        if {$x0 > $cursor} { lappend gaps [list $cursor $x0 $left_name $name] }
        set cursor [expr {max($cursor, $x1)}]
        set left_name $name
      }
      if {$cursor < $high} { lappend gaps [list $cursor $high $left_name ""] }

      foreach gap $gaps {
        lassign $gap x0 x1 left right
        set flavour_of [expr {$left ne "" ? $left : $right}]
        set flavour [expr {[string match *_SL $flavour_of] ? "SL" : "L"}]
        set sites [expr {($x1 - $x0) / $site}]
        set start $x0
        set end $x1
        set plan {}
        # padding sites
        if {$left in $padded && $sites > 0} {
          lappend plan [list $start 1 pad]
          incr start $site
          incr sites -1
        }
        if {$right in $padded && $sites > 0} {
          lappend plan [list [expr {$end - $site}] 1 pad]
          incr end -$site
          incr sites -1
        }
        set decap_sizes {}
        foreach master [dict get $flavours $flavour decaps] { lappend decap_sizes [expr {[$master getWidth] / $site}] }
        set x $start
        foreach size [decap_cover $sites $decap_sizes] {
          lappend plan [list $x $size decap]
          incr x [expr {$size * $site}]
        }
        # the rest, two sites at a time
        set rest [expr {($end - $x) / $site}]
        while {$rest >= 2} {
          lappend plan [list $x 2 filler]
          incr x [expr {2 * $site}]
          incr rest -2
        }
        if {$rest == 1} { lappend plan [list $x 1 filler] }

        foreach item $plan {
          lassign $item at size kind
          if {$kind eq "decap"} {
            set master [lindex [dict get $flavours $flavour decaps] [lsearch $decap_sizes $size]]
            set prefix DECAP
          } else {
            set master [lindex [dict get $flavours $flavour fillers] [expr {$size == 2 ? 0 : 1}]]
            set prefix FILLER
            if {[$master getWidth] != $size * $site} { error "fill: [$master getName] is not $size sites wide" }
          }
          set inst [odb::dbInst_create $block $master "${prefix}_$count"]
          $inst setOrient $orient
          $inst setLocation $at $y
          $inst setPlacementStatus PLACED
          incr count
          set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
          if {$kind eq "decap"} { set decap_area [expr {$decap_area + $area}] } else { set filler_area [expr {$filler_area + $area}] }
          if {$kind eq "pad"} { incr padding }
        }
      }
    }
  }
  global_connect
  puts [format "fill: %d cells, %d padding sites, decap %.1f um2, filler %.1f um2, decap %.1f%% of the filled area" \
    $count $padding $decap_area $filler_area [expr {100.0 * $decap_area / ($decap_area + $filler_area)}]]
}
