source $::env(FLOW_DIR)/load.tcl

# clock port behind buffers and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# remove what drove a port before, if nothing else reads it
proc release_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set readers 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
  }
  if {$readers > 0} return
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
    }
  }
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  # spare flops join no chain (spares.tcl)
  if {[string match spare_* [$inst getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend domains $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
dict for {root flops} $domains {
  if {![dict exists $::env(SCAN_DOMAINS) $root]} { error "scan stitch: flops on clock '$root' have no chains" }
}

# Each domain is cut into vertical stripes of equal count, one chain a stripe, west to east.
# A chain runs north through the west half of its stripe and back south through the east half,
# so that both ends lie near the scan pins on the south edge.
dict for {root plan} $::env(SCAN_DOMAINS) {
  lassign $plan first count
  set flops [lsort -integer -index 0 [dict get $domains $root]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
    set index [expr {$first + $chain}]
    set net [port_net "scan_in\[$index\]"]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    release_port $out
    $out connect $net
    puts "scan chain $index: [llength $order] flops on $root"
  }
}

save_stage
