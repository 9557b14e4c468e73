# The [power] sources of the sign-off configuration must sit on the six TopMetal1 feed pins of each
# supply net in the routed DEF; the outline follows synthesis until it is frozen.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(FEED_DEF)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# FEED PINS IN THE LAYOUT
set wanted {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { puts "FAIL no port $name"; exit 1 }
  set points {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend points [list [format %.2f [expr {double([$box xCenter]) / $unit}]] [format %.2f [expr {double([$box yCenter]) / $unit}]]]
  }
  dict set wanted $name [lsort -real -index 0 [lsort -real -index 1 $points]]
}

# SOURCES IN THE CONFIGURATION
set channel [open signoff/ocmp.toml]
set text [read $channel]
close $channel
set faults 0
foreach name {VDD VSS} {
  if {![regexp "sources\\.$name = \\\[(\[^=\]*?)\\\]\\s*\\n" $text -> list]} { puts "FAIL no sources.$name"; exit 1 }
  set given {}
  foreach {-> x y} [regexp -all -inline {\[\s*"TopMetal1"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
    lappend given [list [format %.2f $x] [format %.2f $y]]
  }
  set given [lsort -real -index 0 [lsort -real -index 1 $given]]
  if {$given ne [dict get $wanted $name]} {
    puts "FAIL sources.$name are $given, the layout's feed pins [dict get $wanted $name]"
    incr faults
  } else {
    puts "ok   sources.$name on the six feed pins"
  }
}
if {$faults} {
  foreach name {VDD VSS} {
    puts "sources.$name = \[[join [lmap point [dict get $wanted $name] { format {["TopMetal1", %s, %s]} {*}$point }] {, }]\]"
  }
  exit 1
}
