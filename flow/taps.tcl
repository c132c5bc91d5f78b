source $::env(FLOW_DIR)/load.tcl

# rows cut around macros, pieces too narrow for a tap dropped
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(HALO_X) -halo_width_y $::env(HALO_Y) -row_min_width $::env(ROW_MIN_WIDTH)

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set at [$inst getBBox]
  dict lappend taps [$at yMin] [list [$at xMin] [$at xMax]]
}
set untapped 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set tapped 1 }
    }
  }
  if {!$tapped} { incr untapped }
}
puts "taps: $rows rows, $untapped without a tap"
if {$untapped} { error "rows without a tap" }

save_stage
