set netlist [lindex $argv 0]
set channel [open $netlist]
set count [dict create]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
  if {[string match sg13g2_fill* $cell] || [string match sg13g2_decap* $cell]} continue
  set unit [expr {[regexp {^((?:g_\w+\[\d+\]\.)*u_[^.]+)\.} $name -> prefix] ? $prefix : "(top)"}]
  dict incr count $unit
}
close $channel

set total 0
puts [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $count]] {
  puts [format "%-24s %8d" $unit [dict get $count $unit]]
  incr total [dict get $count $unit]
}
puts [format "%-24s %8d" total $total]
