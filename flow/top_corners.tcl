# slow for setup, fast for hold, the partitions by their routed views
set corner_libraries {}
foreach corner {SS FF} scene {slow fast} {
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {$corner ne "SS"} { read_liberty $file }
      dict lappend corner_libraries $scene $file
    }
  }
  foreach macro $::env(MACROS) {
    dict lappend corner_libraries $scene $platform/lib/NLDM/$macro.lib
  }
  set view $::env(PARTITION_VIEWS)_$scene.lib
  read_liberty $view
  dict lappend corner_libraries $scene $view
}
define_scene slow -liberty [dict get $corner_libraries slow]
define_scene fast -liberty [dict get $corner_libraries fast]
