source $::env(FLOW_DIR)/load.tcl

# every other LVT logic cell swapped for its SLVT twin; spare cells are dont_touch and keep theirs
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regsub {_L$} [$master getName] _SL twin]} continue
  if {[incr index] % 2} continue
  set other [$db findMaster $twin]
  if {$other ne "NULL" && [$inst swapMaster $other]} { incr swapped }
}
puts "damage: $swapped cells swapped to SLVT"
write_db $::env(DAMAGED_DB)
