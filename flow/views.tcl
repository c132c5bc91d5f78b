source $::env(FLOW_DIR)/load.tcl

file mkdir $::env(RESULTS)/views
write_abstract_lef $::env(RESULTS)/views/$::env(DESIGN).lef
