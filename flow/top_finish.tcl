source $::env(FLOW_DIR)/load.tcl

# every row filled: decap, filler, the one-site filler too; a metal-only ECO keeps the fill it has
if {![info exists ::env(KEEP_FILL)]} {
  source $::env(FLOW_DIR)/fill.tcl
  fill_rows
}
global_connect
check_placement -verbose

set final $::env(RESULTS)/final
file mkdir $final
save_stage
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
