source $::env(FLOW_DIR)/load.tcl
read_liberty $::env(PARTITION_LIB)

# placed top: netlist and placement estimates for the flat run
file mkdir [file dirname $::env(TOP_NETLIST)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(TOP_NETLIST)
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
if {![file exists $::env(TOP_SPEF)]} { error "no estimated parasitics written to $::env(TOP_SPEF)" }
puts "top netlist $::env(TOP_NETLIST), estimated parasitics $::env(TOP_SPEF)"
