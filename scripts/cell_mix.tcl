source $::env(FLOW_DIR)/load.tcl

set design $::env(DESIGN)
set lines {}
proc note {line} {
  puts $line
  lappend ::lines $line
}
note "cell mix of $::env(INPUT_DB)"

# utilization with padding, over the core less the macros
set padded [padded_masters]
if {[llength $padded] == 0} { error "the padded_masters query found no master" }
set site_width [[core_site] getWidth]
set cell_area 0.0
set padding_area 0.0
set macro_area 0.0
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $padded} {
    set padding_area [expr {$padding_area + 2.0 * $site_width * [$master getHeight]}]
  }
  set vt [expr {[string match *_SL [$master getName]] ? "SLVT" : [string match *_L [$master getName]] ? "LVT" : "other"}]
  dict incr counts $vt
  dict set areas $vt [expr {([dict exists $areas $vt] ? [dict get $areas $vt] : 0.0) + $area}]
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
if {$free_area <= 0 || $cell_area == 0} { error "no core area or no standard cells in $::env(INPUT_DB)" }
set area_unit [expr {double($dbu) * $dbu}]
note [format "utilization: %.1f%% with padding, %.1f%% without (cells %.1f um2, padding %.1f um2, free core %.1f um2)" \
  [expr {100.0 * ($cell_area + $padding_area) / $free_area}] [expr {100.0 * $cell_area / $free_area}] \
  [expr {$cell_area / $area_unit}] [expr {$padding_area / $area_unit}] [expr {$free_area / $area_unit}]]

# threshold voltage mix of the logic cells, fill and taps aside
set total [tcl::mathop::+ {*}[dict values $counts]]
foreach vt {LVT SLVT other} {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  set area [expr {[dict exists $areas $vt] ? [dict get $areas $vt] : 0.0}]
  note [format "vt: %-5s %7d cells %5.1f%% of cells, %5.1f%% of cell area" $vt $count \
    [expr {100.0 * $count / $total}] [expr {100.0 * $area / $cell_area}]]
}
set slvt [expr {[dict exists $counts SLVT] ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
set failed 0
if {$slvt > $::env(SLVT_LIMIT)} {
  note [format "MISS vt: SLVT %.1f%% of cells, above %s%%" $slvt $::env(SLVT_LIMIT)]
  incr failed
}
if {[dict exists $counts other]} {
  note "MISS vt: [dict get $counts other] cells of neither LVT nor SLVT"
  incr failed
}
note "[expr {2 - $failed}] passed, $failed failed"

file mkdir [file dirname $::env(MIX_REPORT)]
set out [open $::env(MIX_REPORT) w]
puts $out [join $lines \n]
close $out
exit [expr {$failed > 0}]
