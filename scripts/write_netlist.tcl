source $::env(FLOW_DIR)/load.tcl

# A copy for the equivalence check goes without the ports that the reference lacks, and without
# taps, fill and decaps, which have no function and no Liberty view.
if {[info exists ::env(REMOVE_PORTS)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} { odb::dbInst_destroy $inst }
  }
  foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
      if {[string match $pattern [$bterm getName]]} { odb::dbBTerm_destroy $bterm; break }
    }
  }
}

write_verilog $::env(NETLIST_OUT)
