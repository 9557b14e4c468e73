# The testbench's verdict in a run's log: the first BENCH line decides, and an error line before
# it fails the run too.
lassign $argv check log
if {![file readable $log]} {
  puts "FAIL $check: no run log $log"
  exit 1
}
set channel [open $log]
set errors 0
set verdict ""
while {[gets $channel line] >= 0} {
  if {[regexp {^(ERROR|%Error)} $line]} {
    if {[incr errors] <= 10} { puts [expr {[string match ERROR* $line] ? $line : "ERROR $line"}] }
  }
  if {[regexp {^BENCH (PASS|FAIL)} $line -> verdict]} break
}
close $channel

puts "FIGURE ${check}_errors $errors"
if {$verdict eq "PASS" && $errors == 0} {
  puts "PASS $check: the testbench passes on the final netlist"
  exit 0
}
if {$verdict eq ""} { set verdict "no verdict" }
puts "FAIL $check: testbench [string tolower $verdict] with $errors errors on the final netlist"
exit 1
