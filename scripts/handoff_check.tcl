set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set check $::env(CHECK)

proc verdict {passed line} {
  set text "[expr {$passed ? "PASS" : "FAIL"}] $::check $line"
  set file [open $::env(CHECK_REPORT) w]
  puts $file $text
  close $file
  puts $text
  exit [expr {!$passed}]
}

# messages and errors of a script, as the session prints them
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed} { append messages \n [expr {[string match Error* $error] ? $error : "Error: $error"}] }
  return [string trim $messages]
}

# Liberty alone, held to the cell and ports of the abstract
if {$check eq "liberty"} {
  set library_file $::env(LIBERTY_FILE)
  set messages [captured { read_liberty $library_file }]
  if {$messages ne ""} { verdict 0 "[file tail $library_file]: [string map {\n { | }} $messages]" }
  set library [get_name [lindex [get_libs *] 0]]
  if {$library ne "${design}_$corner"} { verdict 0 "[file tail $library_file]: library $library, not ${design}_$corner" }
  set cells [get_lib_cells -quiet $library/$design]
  if {[llength $cells] != 1} { verdict 0 "[file tail $library_file]: no cell $design" }
  set liberty_ports {}
  foreach pin [get_lib_pins $library/$design/*] {
    set bits [get_lib_pins -quiet "$library/$design/[get_name $pin]\[*\]"]
    foreach bit [expr {[llength $bits] ? $bits : [list $pin]}] { lappend liberty_ports [get_name $bit] }
  }
  set liberty_ports [lsort -unique $liberty_ports]

  set file [open $::env(LEF_FILE)]
  set lef_ports {}
  set supply 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} { set name $pin }
    if {[regexp {^\s*USE (POWER|GROUND)} $line]} { set supply 1 }
    if {[regexp {^\s*END (\S+)} $line -> pin] && [info exists name] && $pin eq $name} {
      if {!$supply} { lappend lef_ports $name }
      unset name
      set supply 0
    }
  }
  close $file
  set lef_ports [lsort -unique $lef_ports]
  if {$liberty_ports ne $lef_ports} {
    set missing [lmap port $lef_ports { expr {$port in $liberty_ports ? [continue] : $port} }]
    set extra [lmap port $liberty_ports { expr {$port in $lef_ports ? [continue] : $port} }]
    verdict 0 "[file tail $library_file]: ports differ from the abstract (missing [llength $missing], first [lrange $missing 0 4], extra [llength $extra], first [lrange $extra 0 4])"
  }

  # minimum period of each clock pin against that clock's period in the grade's SDC
  set sdc_name [file tail $::env(SDC_FILE)]
  set periods {}
  set file [open $::env(SDC_FILE)]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*create_clock\M} $line]} continue
    if {![regexp {^\s*create_clock -name \S+ -period ([0-9.]+) \[get_ports (\w+)\]\s*$} $line -> period port]} {
      verdict 0 "[file tail $library_file]: clock of $sdc_name not understood: [string trim $line]"
    }
    dict set periods $port $period
  }
  close $file
  if {[dict size $periods] == 0} { verdict 0 "[file tail $library_file]: no clock in $sdc_name" }

  set file [open $library_file]
  set pin ""
  set in_period 0
  set minimum {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(pin|bus)\("?([^"\)]+)"?\)} $line -> kind name]} {
      set pin $name
      set in_period 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set in_period 0
    } elseif {[regexp {^\s*timing_type\s*:\s*minimum_period\s*;} $line]} {
      set in_period 1
    } elseif {$in_period && [regexp {^\s*values\("([^"]*)"\)} $line -> value]} {
      if {![string is double -strict $value]} { verdict 0 "[file tail $library_file]: minimum period of $pin not understood: $value" }
      if {![dict exists $periods $pin]} { verdict 0 "[file tail $library_file]: minimum period on $pin, which no clock of $sdc_name reaches" }
      if {![dict exists $minimum $pin] || $value > [dict get $minimum $pin]} { dict set minimum $pin $value }
    }
  }
  close $file
  set figures {}
  dict for {port period} $periods {
    if {$port ni $liberty_ports} continue
    if {![dict exists $minimum $port]} { verdict 0 "[file tail $library_file]: no minimum period on clock pin $port" }
    set value [dict get $minimum $port]
    if {$value > $period} {
      verdict 0 [format "%s: minimum period of %s %.3f ps above its clock's %s ps in %s" \
        [file tail $library_file] $port $value $period $sdc_name]
    }
    lappend figures [format "%s %.3f of %s ps" $port $value $period]
  }
  verdict 1 "[file tail $library_file]: library $library, cell $design with the abstract's [llength $liberty_ports] signal pins,\
    minimum period [join $figures {, }]"
}

# SDC in a session of the hand-off views and the kit's Liberty only
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

set sdc_file $::env(SDC_FILE)
set messages [captured { read_sdc $sdc_file }]
if {$messages ne ""} {
  set lines [split $messages \n]
  set shown [join [lrange $lines 0 4] { | }]
  if {[llength $lines] > 5} { append shown " | and [expr {[llength $lines] - 5}] more" }
  verdict 0 "[file tail $sdc_file]: $shown"
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clocks] == 0} { verdict 0 "[file tail $sdc_file]: no clock defined" }
verdict 1 "[file tail $sdc_file]: read with no message on the $corner views, clocks $clocks"
