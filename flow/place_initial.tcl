source $::env(FLOW_DIR)/load.tcl

apply_padding
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage
