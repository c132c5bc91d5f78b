source $::env(FLOW_DIR)/load.tcl

# one corner a session, or the faster views take the slow clock-to-output
set corner $::env(CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
if {$kit ne "SS"} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib*]
      read_liberty $file
      lappend files $file
    }
  }
  foreach macro $::env(MACROS) {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  define_scene $corner -liberty $files
}

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(RESULTS)/views/$::env(DESIGN)_$corner.lib
