read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set partition_masters [expr {[info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : {}}]

# fill and decaps share the spacer class, so the name tells them apart
set counts [dict create cells 0 spares 0 buffers 0 hold_buffers 0 taps 0 decaps 0 fill 0 macros 0 partitions 0 unplaced 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    dict incr counts unplaced
  } elseif {[$master isBlock]} {
    dict incr counts [expr {$name in $partition_masters ? "partitions" : "macros"}]
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr counts taps
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts [expr {[string match DECAP* $name] ? "decaps" : "fill"}]
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr counts spares
  } else {
    dict incr counts cells
    if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
    # hold repair names its buffers hold<n>
    if {[regexp {^(BUF|HB)} $name] && [regexp {^hold[0-9]+$} [$inst getName]]} { dict incr counts hold_buffers }
  }
}

set out [open $::env(COUNTS) w]
puts $out "design [$block getName]"
dict for {key value} $counts {
  puts $out "$key $value"
  puts "$key: $value"
}
close $out
if {[dict get $counts unplaced] > 0 || [dict get $counts cells] == 0} {
  error "[$block getName]: [dict get $counts unplaced] unplaced instances, [dict get $counts cells] placed cells"
}
