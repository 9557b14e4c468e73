set check idle_power
source scripts/read_layout.tcl
set idle [need_file IDLE_ACTIVITY]
set load [need_file LOAD_ACTIVITY]

# The sustained run must pass on the final netlist for its activity to stand for full load.
set faults {}
if {[catch {open $load.verdict} channel]} { give_up "no verdict of the sustained run beside $load" }
set verdict [read $channel]
close $channel
if {![string match "*PASS workload_netlist*" $verdict]} {
  lappend faults "the sustained run fails on the final netlist: [string trim [lindex [split [string trim $verdict] \n] end]]"
}

# Standard cells only: the macros' power is left out of both runs. Power is taken at the typical
# corner with the functional constraints and sign-off's parasitics.
set limit_pct 15.0
set least_annotated 0.95

source scripts/extract.tcl
if {[catch {read_sdc constraints/ocmp_func.sdc} message]} { give_up "cannot read the functional constraints: $message" }
set_propagated_clock [all_clocks]

proc cell_power {name activity} {
  if {[catch {read_saif -scope ocmp_tb/dut $activity} message]} { give_up "cannot read $activity: $message" }
  with_output_to_variable text report_activity_annotation
  if {![regexp {(?:^|\n)saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    give_up "no activity annotation report for $activity"
  }
  set share [expr {double($annotated) / ($annotated + $unannotated)}]
  if {$share < $::least_annotated} {
    give_up [format "only %.1f%% of the pins have activity from %s" [expr {100.0 * $share}] $activity]
  }
  with_output_to_variable text report_power
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value($group)] || ![string is double -strict $value($group)]
        || $value($group) < 0 || $value($group) > 1e3} { give_up "no finite $group power in the report" }
  }
  set cells [expr {$value(Total) - $value(Macro) - $value(Pad)}]
  puts [format "%-9s standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, %.1f%% of pins annotated" \
    $name [expr {1e3 * $cells}] [expr {1e3 * $value(Sequential)}] [expr {1e3 * $value(Combinational)}] \
    [expr {1e3 * $value(Clock)}] [expr {1e3 * $value(Macro)}] [expr {100.0 * $share}]]
  return $cells
}

set load_power [cell_power "full load" $load]
set idle_power [cell_power "idle" $idle]
if {$load_power <= 0} { give_up "the sustained run draws no power" }
set ratio_pct [expr {100.0 * $idle_power / $load_power}]

puts [format "FIGURE idle_power_mw %.3f" [expr {1e3 * $idle_power}]]
puts [format "FIGURE load_power_mw %.3f" [expr {1e3 * $load_power}]]
puts [format "FIGURE idle_power_pct %.2f" $ratio_pct]
if {$ratio_pct > $limit_pct} { lappend faults [format "idle power %.2f%% of full load, limit %.0f%%" $ratio_pct $limit_pct] }
foreach fault $faults { puts "ERROR $fault" }
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "%s idle_power: idle standard cells draw %.2f%% of full load (limit %.0f%%)" $verdict $ratio_pct $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
