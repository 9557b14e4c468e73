# The six TopMetal1 feed pins of each supply net must stand at one sixth, one half and five sixths of
# the die's width on both long edges, each VDD pin 20 um west of its VSS pin, and the [power] sources
# of the sign-off configuration must sit on them. The outline follows the netlist, so with
# FEED_WRITE=1 the two source lines of the configuration are written anew from the layout.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {[catch {read_def $::env(FEED_DEF)} message]} { puts "FAIL cannot read $::env(FEED_DEF): $message"; exit 1 }
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set configuration [expr {[info exists ::env(FEED_TOML)] ? $::env(FEED_TOML) : "signoff/ocmp.toml"}]
set tolerance 0.05
set pair_gap 20.0
set pin_depth 10.0

# FEED PINS IN THE LAYOUT
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $unit}]
set die_height [expr {double([$die dy]) / $unit}]
set faults 0
set wanted {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { puts "FAIL no port $name"; exit 1 }
  set points {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend points [list [format %.2f [expr {double([$box xCenter]) / $unit}]] [format %.2f [expr {double([$box yCenter]) / $unit}]]]
  }
  set points [lsort -real -index 0 [lsort -real -index 1 $points]]
  dict set wanted $name $points
  set side [expr {$name eq "VDD" ? -0.5 : 0.5}]
  set rule {}
  foreach share {1 3 5} {
    set x [expr {$share * $die_width / 6.0 + $side * $pair_gap}]
    lappend rule [list $x [expr {0.5 * $pin_depth}]] [list $x [expr {$die_height - 0.5 * $pin_depth}]]
  }
  set rule [lsort -real -index 0 [lsort -real -index 1 $rule]]
  set off {}
  if {[llength $points] != 6} {
    set off "[llength $points] pins"
  } else {
    foreach point $points expected $rule {
      if {abs([lindex $point 0] - [lindex $expected 0]) > $tolerance || abs([lindex $point 1] - [lindex $expected 1]) > $tolerance} {
        lappend off "([join $point {, }]) for ([format %.2f [lindex $expected 0]], [format %.2f [lindex $expected 1]])"
      }
    }
  }
  if {[llength $off]} {
    puts "FAIL $name feed pins off one sixth, one half and five sixths of the die width [format %.2f $die_width] um: [join $off {; }]"
    incr faults
  } else {
    puts "ok   $name feed pins at the sixths of the die width [format %.2f $die_width] um"
  }
}

# SOURCES IN THE CONFIGURATION
proc source_line {name points} {
  return "sources.$name = \[[join [lmap point $points { format {["TopMetal1", %s, %s]} {*}$point }] {, }]\]"
}
if {[catch {open $configuration} channel]} { puts "FAIL cannot read $configuration"; exit 1 }
set text [read $channel]
close $channel
if {[info exists ::env(FEED_WRITE)] && $::env(FEED_WRITE) eq "1"} {
  if {$faults} { puts "FAIL the layout's feed pins break the rule, so no sources are written"; exit 1 }
  foreach name {VDD VSS} {
    if {![regsub -line "^sources\\.$name = .*$" $text [string map {& \\& \\ \\\\} [source_line $name [dict get $wanted $name]]] text]} {
      puts "FAIL no sources.$name in $configuration"
      exit 1
    }
  }
  set channel [open $configuration w]
  puts -nonewline $channel $text
  close $channel
  puts "wrote the sources of $configuration from $::env(FEED_DEF)"
}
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
  foreach name {VDD VSS} { puts [source_line $name [dict get $wanted $name]] }
  puts "make check-feeds FEED_WRITE=1 writes these lines into $configuration"
  exit 1
}
