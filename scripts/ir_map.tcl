set check $::env(CHECK)
source scripts/read_layout.tcl
source scripts/extract.tcl
set activity [need_file ACTIVITY]
set workload $::env(WORKLOAD)
set map $::env(MAP)
set picture $::env(PICTURE)
set scratch $::env(SCRATCH)

# Power and drop at the typical corner, as the sign-off command's own IR check takes them. Static
# drop is linear in the current, so the drop at 1.25 times the run's power is 1.25 times its drop.
# The limit, where one is given, holds at 1.25 times the power.
set supply 1.2
set scale 1.25
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : ""}]
set least_annotated 0.95

if {$::env(MODE) in {capture shift} && [catch {read_sdc constraints/test_root_gates.sdc} message]} {
  give_up "cannot read the test-mode root gate constraints: $message"
}
if {[catch {read_sdc constraints/ocmp_$::env(MODE).sdc} message]} { give_up "cannot read the $::env(MODE) constraints: $message" }
set_propagated_clock [all_clocks]

# ACTIVITY
if {[string match *.vcd $activity]} {
  set reader [list read_vcd -scope $::env(SCOPE) $activity]
} else {
  set reader [list read_saif -scope $::env(SCOPE) $activity]
}
if {[catch {with_output_to_variable text $reader} message]} { give_up "cannot read $activity: $message" }
with_output_to_variable text report_activity_annotation
if {![regexp {unannotated\s+(\d+)} $text -> unannotated]} { give_up "no activity annotation report" }
set annotated 0
foreach {all count} [regexp -all -inline {(?:^|\n)(?:vcd|saif)\s+(\d+)} $text] { incr annotated $count }
set share [expr {$annotated + $unannotated ? double($annotated) / ($annotated + $unannotated) : 0.0}]
if {[file exists $activity.verdict] && ![string match "*PASS*" [exec cat $activity.verdict]]} {
  puts "ERROR the $workload run fails on the final netlist, so its activity is in doubt"
}
puts [format "%s activity: %d pins annotated, %d not (%.1f%%)" $workload $annotated $unannotated [expr {100.0 * $share}]]
if {$share < $least_annotated} { give_up [format "only %.1f%% of the pins have activity from %s" [expr {100.0 * $share}] $activity] }

# A bad input of the check's own tests can change the activity here.
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

with_output_to_variable text report_power
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> power] || ![string is double -strict $power] || $power <= 0 || $power > 1e3} {
  give_up "no finite total in the power report"
}
puts [format "%s power %.2f mW at the typical corner" $workload [expr {1e3 * $power}]]
puts [format "FIGURE power_%s_mw %.3f" $workload [expr {1e3 * $power}]]

# FEEDS
# Each net is fed at six TopMetal1 points, at one sixth, one half and five sixths of the width on
# the north and south edges. Each source is the net's own pin nearest the point, which must lie
# within a twelfth of the width of it.
set die [$block getDieArea]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set tolerance [expr {[$die dx] / 12}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set boxes {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_layer} { lappend boxes $box }
      }
    }
  }
  set sources {}
  foreach fraction {0.1666667 0.5 0.8333333} {
    foreach y [list [$die yMin] [$die yMax]] {
      set x [expr {[$die xMin] + round($fraction * [$die dx])}]
      set best ""
      set best_distance Inf
      foreach box $boxes {
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} { set best $box; set best_distance $distance }
      }
      if {$best eq "" || $best_distance > $tolerance} {
        give_up [format "%s has no TopMetal1 pin near (%.1f, %.1f) um" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      set feed_x [expr {0.5 * ([$best xMin] + [$best xMax]) / $dbu}]
      set feed_y [expr {0.5 * ([$best yMin] + [$best yMax]) / $dbu}]
      lappend feed_points($net_name) --feed $feed_x $feed_y
      lappend sources [format "%.3f, %.3f, %.3f, %.3f" $feed_x $feed_y [expr {double(min([$best getDX], [$best getDY])) / $dbu}] \
        [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    }
  }
  set file $scratch/${workload}_$net_name.loc
  set channel [open $file w]
  puts $channel [join $sources \n]
  close $channel
  set feeds($net_name) $file
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set faults {}
foreach net_name {VDD VSS} {
  set voltages $scratch/${workload}_$net_name.voltages.csv
  if {[catch {with_output_to_variable text [list analyze_power_grid -net $net_name -vsrc $feeds($net_name) \
      -voltage_file $voltages]} message]} { give_up "the power grid analysis of $net_name failed: $message" }
  if {![regexp {Worstcase IR drop:\s*(\S+) V} $text -> drop] || ![regexp {Average IR drop\s*:\s*(\S+) V} $text -> average]} {
    give_up "no drop in the power grid report of $net_name"
  }
  set drop_pct [expr {100.0 * $drop / $supply}]
  set scaled_pct [expr {$scale * $drop_pct}]
  puts [format "%s %s: worst drop %.2f mV (%.3f%%), average %.2f mV, at %.2f times the power %.2f mV (%.3f%%)" \
    $workload $net_name [expr {1e3 * $drop}] $drop_pct [expr {1e3 * $average}] $scale [expr {1e3 * $scale * $drop}] $scaled_pct]
  puts [format "FIGURE ir_%s_%s_pct %.3f" $workload $net_name $drop_pct]
  puts [format "FIGURE ir_%s_%s_scaled_pct %.3f" $workload $net_name $scaled_pct]
  if {$limit_pct ne "" && $scaled_pct > $limit_pct} {
    lappend faults [format "%s drops %.3f%% at %.2f times the %s run's power, limit %.1f%%" $net_name $scaled_pct $scale $workload $limit_pct]
  }
  set node_voltages($net_name) $voltages
}

# MAP
# One row per supply pin of every instance, with its drop from the supply (or rise over ground) at
# the run's power and at 1.25 times that power.
set output [open $map.new w]
puts $output "net,instance,pin,layer,x_um,y_um,voltage_v,drop_mv,scaled_drop_mv"
foreach net_name {VDD VSS} {
  set channel [open $node_voltages($net_name)]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance pin layer x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    puts $output [format "%s,%s,%s,%s,%s,%s,%s,%.4f,%.4f" $net_name $instance $pin $layer $x $y $voltage \
      [expr {1e3 * $drop}] [expr {1e3 * $scale * $drop}]]
  }
  close $channel
}
close $output
file rename -force $map.new $map
puts "wrote $map"

# PICTURES
# One picture a net, at 1.25 times the power, with the die, the macros and the feeds outlined.
proc microns {args} { lmap value $args { expr {double($value) / $::dbu} } }
set outline [list --die {*}[microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend outline --macro {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$limit_pct ne ""} { lappend outline --limit-mv [expr {10.0 * $limit_pct * $supply}] }
set title_power [format "%.2f mW" [expr {1e3 * $scale * $power}]]
foreach net_name {VDD VSS} {
  set file ${picture}_$net_name.png
  file delete $file
  set title "$net_name, $workload run at $scale times its power ($title_power)"
  if {[catch {exec $::env(PYTHON_EXE) scripts/ir_picture.py --map $map --net $net_name {*}$outline {*}$feed_points($net_name) \
      --title $title --out $file 2>@1} message]} {
    puts $message
    lappend faults "no picture of $net_name for the $workload run, the drawing failed"
    continue
  }
  puts $message
  if {![file exists $file]} {
    lappend faults "no picture of $net_name for the $workload run at $file"
    continue
  }
  set channel [open $file rb]
  set signature [read $channel 8]
  close $channel
  if {$signature ne "\x89PNG\r\n\x1a\n"} { lappend faults "the picture $file is no PNG" }
}

foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} {
  puts "FAIL $check: [llength $faults] faults in the $workload run's map"
  exit 1
}
if {$limit_pct eq ""} {
  puts "PASS $check: $workload map and pictures written"
} else {
  puts "PASS $check: every net within $limit_pct% at $scale times the $workload run's power, map and pictures written"
}
exit 0
