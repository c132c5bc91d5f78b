source $::env(FLOW_DIR)/load.tcl

set padded [padded_masters]
puts "padding: [llength $padded] masters"

# kept with the database, so that every later legalization applies the same list
odb::dbStringProperty_create $block padded_masters $padded
apply_padding

save_stage
