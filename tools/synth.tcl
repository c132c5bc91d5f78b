set top $::env(TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# slow corner, LVT ahead of SLVT, macros last
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# flops are DFFHQN only, so the scan swap finds a twin for each
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
  lappend options -parameter LANES=$::env(LANES)
}
if {[info exists ::env(BLACKBOXES)]} {
  foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
  }
}
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Data paths are built 5% slower than layout times them (1.10 against 1.05), as room for what
# placement and repair lose, because the estimate alone let a 20-bit ripple carry through.
set_timing_derate -late 1.10

synthesize
report_results
write_netlist $out/$top.v

report_cell_usage > $out/$top.cells.rpt
report_estimate > $out/$top.estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/$top.timing.rpt
report_wns >> $out/$top.timing.rpt
report_tns >> $out/$top.timing.rpt
