source $::env(FLOW_DIR)/load.tcl

# one macro turned, one pin moved north, one chain cut
set macro [lindex [macros_matching u_band_0*] 0]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

set die [$block getDieArea]
set bterm [$block findBTerm out_valid]
foreach bpin [$bterm getBPins] {
  set box [$bpin getBBox]
  set width [$box dx]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] [expr {[$die xMin] + 20000}] [expr {[$die yMax] - 100}] [expr {[$die xMin] + 20000 + $width}] [$die yMax]
$bpin setPlacementStatus PLACED

set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} { set flop $inst; break }
}
[$flop findITerm SI] disconnect

write_db $::env(DAMAGED_DB)
