set check power_by_class
source scripts/read_layout.tcl
source scripts/cell_classes.tcl
classify_cells
set activity [need_file ACTIVITY]
set scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : "ocmp_tb/dut"}]

# TIMING AND ACTIVITY
# The functional constraints give the clocks, and the run's activity is read onto every pin.
source scripts/extract.tcl
if {[catch {read_sdc constraints/ocmp_func.sdc} message]} { give_up "cannot read the functional constraints: $message" }
set_propagated_clock [all_clocks]
if {[catch {read_saif -scope $scope $activity} message]} { give_up "cannot read $activity: $message" }
with_output_to_variable text report_activity_annotation
if {![regexp {(?:^|\n)saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
  give_up "no activity annotation report for $activity"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < 95.0} { give_up [format "only %.1f%% of the pins have activity from %s" $annotated_pct $activity] }
set scene [sta::cmd_scene]
with_output_to_variable design_report {report_power -digits 6}
if {![regexp {\nTotal\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $design_report -> design_internal design_switching design_leakage design_total]} {
  give_up "no total in the power report"
}

# POWER BY CLASS
# Switching power is the driver's, so a clock cell carries its net's register and SRAM clock pins.
# Each clock net's switching power is split by capacitance: the share of its clock pins goes to
# the clock pin row, and the wire and other pins stay with the driver. A register's internal power
# stays with the registers, including what its clock pin draws.
set clock_classes {clock_root_gates clock_gates clock_buffers clock_delay}
set sram_clock_pins {A_CLK A_BIST_CLK}
proc add {class part value} {
  set key [list $class $part]
  if {![info exists ::power($key)]} { set ::power($key) 0.0 }
  set ::power($key) [expr {$::power($key) + $value}]
}

proc clock_pin_share {inst} {
  set share 0.0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set total [$net capacitance $::scene max]
    if {$total <= 0} continue
    set pins 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set port [$load liberty_port]
      if {$port eq "NULL"} continue
      set load_class $::cell_class([[sta::sta_to_db_inst [$load instance]] getName])
      set port_name [get_property $port name]
      if {($load_class eq "registers" && $port_name eq "CLK") || ($load_class eq "srams" && $port_name in $::sram_clock_pins)} {
        set pins [expr {$pins + [$port capacitance $::scene max]}]
      }
    }
    set share [expr {$share + $pins / $total}]
  }
  return $share
}

# Each cell's figures can be written out, one a line, to compare with another tool's.
set table ""
if {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) ne ""} {
  set table [open $::env(INSTANCE_POWER).new w]
  puts $table "instance\tclass\tinternal_w\tswitching_w\tleakage_w"
}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set name [[sta::sta_to_db_inst $inst] getName]
  if {![info exists cell_class($name)]} continue
  set class $cell_class($name)
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {$table ne ""} { puts $table [join [list [string map {\\ {}} $name] $class $internal $switching $leakage] \t] }
  if {$class in $clock_classes} {
    set moved [expr {$switching * [clock_pin_share $inst]}]
    add clock_pins switching $moved
    set switching [expr {$switching - $moved}]
  }
  add $class internal $internal
  add $class switching $switching
  add $class leakage $leakage
  dict incr cells $class
  if {$class eq "registers"} {
    lappend registers $inst
    set plain [string map {\\ {}} $name]
    set key [list [expr {[string match {*$_DFFE_*} $plain] ? "enable" : "plain"}] [unit_of $plain]]
    set register_key($plain) $key
    add $key registers $total
    add $key count 1
  }
}
if {$table ne ""} {
  close $table
  file rename -force $::env(INSTANCE_POWER).new $::env(INSTANCE_POWER)
}

# REPORT
proc mw {watts} { format "%8.3f" [expr {1e3 * $watts}] }
set sums {internal 0.0 switching 0.0 leakage 0.0}
set rows {}
dict for {class label} $class_labels {
  if {![info exists power([list $class internal])] && ![info exists power([list $class switching])]} continue
  set row {}
  set row_total 0.0
  foreach part {internal switching leakage} {
    set key [list $class $part]
    set value [expr {[info exists power($key)] ? $power($key) : 0.0}]
    lappend row $value
    set row_total [expr {$row_total + $value}]
    dict set sums $part [expr {[dict get $sums $part] + $value}]
  }
  lappend rows [list $label [expr {[dict exists $cells $class] ? [dict get $cells $class] : "-"}] {*}$row $row_total]
}
set grand_total [expr {[dict get $sums internal] + [dict get $sums switching] + [dict get $sums leakage]}]

puts [format "power of %s at %s with %s (%.1f%% of pins annotated)" $layout $corner $activity $annotated_pct]
puts [format "%-42s %7s %8s %8s %8s %8s %7s" class cells internal switching leakage "total mW" share]
foreach row $rows {
  lassign $row label count internal switching leakage total
  puts [format "%-42s %7s %s %s %s %s %6.2f%%" $label $count [mw $internal] [mw $switching] [mw $leakage] [mw $total] \
    [expr {100.0 * $total / $grand_total}]]
}
puts [format "%-42s %7s %s %s %s %s" total "" [mw [dict get $sums internal]] [mw [dict get $sums switching]] \
  [mw [dict get $sums leakage]] [mw $grand_total]]
puts [format "%-42s %7s %s %s %s %s" "report_power" "" [mw $design_internal] [mw $design_switching] [mw $design_leakage] \
  [mw $design_total]]

# ENABLE REGISTERS
# Synthesis names a register with an enable \$_DFFE_, and the name survives to the final netlist.
# From the run, a register's clock edges are half its clock pin's toggles, and every change of Q
# takes one edge, so the edges without a change are the ones that clock gating could save.
set channel [open $activity]
set instance ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> instance]} {
    set instance [string map {\\ {}} $instance]
    continue
  }
  if {![regexp {^\s*\((CLK|Q)\s+\(T0.*\(TC\s+(\d+)\)} $line -> pin toggles]} continue
  if {![info exists register_key($instance)]} continue
  if {$pin eq "CLK"} {
    add $register_key($instance) edges [expr {$toggles / 2.0}]
    add $register_key($instance) clocked 1
  } else {
    add $register_key($instance) changes $toggles
  }
}
close $channel

# REGISTERS WITH THEIR DATA HELD
# With every register's data, scan and reset pins and output held still, what is left of their
# internal power is what the clock pins draw.
set held [get_pins -quiet -of_objects $registers -filter "lib_pin_name != CLK"]
set_power_activity -pins $held -activity 0 -duty 0.5
foreach inst $registers {
  set key $register_key([string map {\\ {}} [[sta::sta_to_db_inst $inst] getName]])
  add $key held [lindex [sta::instance_power $inst $scene] 0]
}

proc figure {key part} { expr {[info exists ::power([list $key $part])] ? $::power([list $key $part]) : 0.0} }
proc unchanged_pct {edges changes} { expr {$edges > 0 ? 100.0 * (1.0 - $changes / $edges) : 0.0} }
puts ""
puts "registers by unit: power in the run, internal power with their data held, and clock edges without a change of Q"
puts [format "%-24s %6s %8s %8s %10s %6s %8s %8s %10s" unit enable mW held unchanged plain mW held unchanged]
set units [lsort -unique [lmap key [array names register_key] { lindex $register_key($key) 1 }]]
foreach kind {enable plain} {
  foreach part {count registers held edges changes clocked} { set sum($kind,$part) 0.0 }
}
foreach unit $units {
  set line [format "%-24s" $unit]
  foreach kind {enable plain} {
    set key [list $kind $unit]
    foreach part {count registers held edges changes clocked} { set sum($kind,$part) [expr {$sum($kind,$part) + [figure $key $part]}] }
    append line [format " %6d %s %s %9.1f%%" [expr {int([figure $key count])}] [mw [figure $key registers]] [mw [figure $key held]] \
      [unchanged_pct [figure $key edges] [figure $key changes]]]
  }
  puts [string trimright $line]
}
set line [format "%-24s" total]
foreach kind {enable plain} {
  append line [format " %6d %s %s %9.1f%%" [expr {int($sum($kind,count))}] [mw $sum($kind,registers)] [mw $sum($kind,held)] \
    [unchanged_pct $sum($kind,edges) $sum($kind,changes)]]
}
puts $line
set all_registers [expr {$sum(enable,registers) + $sum(plain,registers)}]
puts [format "enable registers %d of %d draw %s of the registers' %s mW (%.1f%%), %s mW of it with their data held" \
  [expr {int($sum(enable,count))}] [expr {int($sum(enable,count) + $sum(plain,count))}] [string trim [mw $sum(enable,registers)]] \
  [string trim [mw $all_registers]] [expr {100.0 * $sum(enable,registers) / $all_registers}] [string trim [mw $sum(enable,held)]]]
foreach kind {enable plain} {
  puts [format "%s registers with activity %d: %.0f clock edges, %.0f changes of Q, %.1f%% of edges without a change" \
    $kind [expr {int($sum($kind,clocked))}] $sum($kind,edges) $sum($kind,changes) [unchanged_pct $sum($kind,edges) $sum($kind,changes)]]
}
puts [format "registers' internal power with their data held: %s of %s mW" [string trim [mw [expr {$sum(enable,held) + $sum(plain,held)}]]] \
  [string trim [mw $power([list registers internal])]]]
puts [format "FIGURE power_total_mw %.3f" [expr {1e3 * $grand_total}]]
