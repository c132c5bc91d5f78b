source $::env(FLOW_DIR)/load.tcl

# every row filled, the one-site filler too
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set final $::env(RESULTS)/final
file mkdir $final
save_stage
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
