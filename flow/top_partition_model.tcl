source $::env(FLOW_DIR)/load.tcl

# one corner a session, ideal clock, no driving cell on the ports
estimate_parasitics -placement
file mkdir [file dirname $::env(PARTITION_MODEL)]
write_timing_model -library_name antenna_partition_slow -cell_name antenna_partition $::env(PARTITION_MODEL)
