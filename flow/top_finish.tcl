source $::env(FLOW_DIR)/load.tcl

# The hard blockages under the partitions' pin rows kept the placement stages out of the strip
# without straps; the taps there predate them, so they go before the fill and the placement check.
foreach partition [$block getInsts] {
  if {![string match u_antenna_* [$partition getName]]} continue
  set edge [[$partition getBBox] yMin]
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] == $edge && ![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
  }
}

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
