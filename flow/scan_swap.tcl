source $::env(FLOW_DIR)/load.tcl

# Each flop is rebuilt as its scan twin with the same name and nets, since the twin has two more
# pins and the database swaps masters only between cells of the same pins.
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne [[$inst getMaster] getName]} { lappend flops $inst }
}
set swapped 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan swap: $swapped flops, [llength $kept] left plain: $kept"

save_stage
