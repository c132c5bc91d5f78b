source $::env(FLOW_DIR)/load.tcl

# The top's hand-off views for chip integration: its abstract, once, and its timing model for one
# corner a session, or the faster models take the slow clock-to-output. The partitions are timed by
# their own views of the same corner.
set views $::env(RESULTS)/handoff
file mkdir $views
set corner $::env(CORNER)
if {$corner eq "abstract"} {
  write_abstract_lef $views/$::env(DESIGN).lef
  write_verilog $views/$::env(DESIGN).v
  exit
}

set kit [dict get {slow SS typical TT fast FF} $corner]
set files {}
if {$kit ne "SS"} {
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
}
set partition $::env(PARTITION_VIEWS)_$corner.lib
read_liberty $partition
lappend files $partition
if {$kit ne "SS"} {
  define_scene $corner -liberty $files
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_$corner.lib
