source $::env(FLOW_DIR)/load.tcl
read_liberty $::env(PARTITION_LIB)

source $::env(FLOW_DIR)/spares.tcl
insert_spares

apply_padding
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage
