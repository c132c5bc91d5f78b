set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(FLAT_DIR)/${mode}_$corner
file mkdir $out
foreach input [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) {*}$::env(PARTITION_SPEFS) $::env(MODE_SDC)] {
  if {![file readable $input]} { error "missing input $input" }
}

# cells of the corner
# The memories' Liberty comes last, because the first library read sets the time unit (ps).
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels linked flat, each with its own parasitics
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_DESIGN)
read_spef $::env(TOP_SPEF)
foreach instance $::env(PARTITION_INSTANCES) spef $::env(PARTITION_SPEFS) {
  read_spef -path $instance $spef
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1 > $out/summary.rpt
report_tns -max -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold.rpt
report_clock_latency -digits 1 > $out/latency.rpt
puts [read [open $out/summary.rpt]]

if {$mode ne $::env(CLOCK_MODE)} { exit }

# clock sinks of both levels: registers by clock, memories on clk
set sinks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] [list [get_name $clock] register]
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  dict set sinks [get_full_name $cell]/clk [list clk macro]
}

# latest late and midway arrival at each sink
set figures [open $out/clock_sinks.txt w]
foreach {pin_name info} $sinks {
  set pin [get_pins $pin_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts $figures "sink $pin_name [lindex $info 0] [lindex $info 1] unclocked"
    continue
  }
  puts $figures [format "sink %s %s %s %.2f %.2f" $pin_name {*}$info $late [expr {($early + $late) / 2}]]
}

# register pairs across clk and cfg_clk, each endpoint's worst path
set clock_pin_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
foreach {from to} {clk cfg_clk cfg_clk clk} {
  if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} continue
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    if {[get_cells -quiet -of_objects $start] eq "" || [get_cells -quiet -of_objects $finish] eq ""} continue
    set launch [get_full_name [get_cells -of_objects $start]]
    set capture [get_full_name [get_cells -of_objects $finish]]
    if {![dict exists $clock_pin_of $launch] || ![dict exists $clock_pin_of $capture]} continue
    puts $figures "crossing $from [dict get $clock_pin_of $launch] $to [dict get $clock_pin_of $capture]"
  }
}
close $figures
puts "clock sinks: [dict size $sinks] written to $out/clock_sinks.txt"
