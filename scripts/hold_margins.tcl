source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/$::env(CORNER_SCRIPT).tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
set_routing_layers -signal $::env(ROUTING_LAYERS)

# timing ends: data pins of registers, inputs of memories and blocks, output ports
set ends {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sequential [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]
  if {![$master isBlock] && !$sequential} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK clk}} continue
    lappend ends [get_pins [$inst getName]/$pin]
  }
}
foreach port [all_outputs] { lappend ends $port }

proc dump {model} {
  set out [open $::env(MARGINS_DIR)/$model.tsv w]
  foreach end $::ends {
    set slack [get_property $end slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e6} continue
    puts $out "[get_full_name $end]\t[format %.2f $slack]"
  }
  close $out
  puts "hold margins: $model written"
}

# hold at each end under each stage's wire model, on the same netlist
estimate_parasitics -placement
dump placement
global_route
estimate_parasitics -global_routing
dump global_routing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
dump router_extraction
read_spef $::env(SIGNOFF_SPEF)
dump signoff
