source $::env(FLOW_DIR)/load.tcl

# one corner a session, with that corner's libraries alone (LIB_CORNER in flow/load.tcl), or the
# faster views take the slow clock-to-output or the slow corner's nominal conditions
set corner $::env(CORNER)
if {$::env(LIB_CORNER) ne $corner} { error "liberty: LIB_CORNER $::env(LIB_CORNER) against CORNER $corner" }

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(RESULTS)/views/$::env(DESIGN)_$corner.lib
