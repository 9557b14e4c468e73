# Activity between two times, as the difference of two SAIF files of the same run that end at those
# times. The two-state simulator's SAIF always counts from time zero, so a window inside a run is
# taken as the later file less the earlier one.
lassign $argv earlier later window

proc give_up {text} {
  puts "FAIL activity window: $text"
  exit 1
}

foreach file [list $earlier $later] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
set first [open $earlier]
set second [open $later]
set output [open $window.new w]
set fields "(T0 %lld) (T1 %lld) (TZ %lld) (TX %lld) (TB %lld) (TC %lld))"
set number 0
set nets 0
while {[gets $second line] >= 0} {
  incr number
  if {[gets $first before] < 0} { give_up "$earlier ends before line $number of $later" }
  set at [string first "(T0 " $line]
  if {$at > 0} {
    set name [string range $line 0 $at-1]
    if {[string range $before 0 $at-1] ne $name || [scan [string range $line $at end] $fields t0 t1 tz tx tb tc] != 6 ||
        [scan [string range $before $at end] $fields e0 e1 ez ex eb ec] != 6} { give_up "line $number differs: $before" }
    puts $output "${name}(T0 [expr {$t0 - $e0}]) (T1 [expr {$t1 - $e1}]) (TZ [expr {$tz - $ez}]) (TX [expr {$tx - $ex}]) (TB [expr {$tb - $eb}]) (TC [expr {$tc - $ec}]))"
    incr nets
    continue
  }
  if {[scan $line "(DURATION %lld)" late_duration] == 1} {
    if {[scan $before "(DURATION %lld)" early_duration] != 1} { give_up "line $number differs: $before" }
    set duration [expr {$late_duration - $early_duration}]
    if {$duration <= 0} { give_up "$later does not end after $earlier" }
    puts $output "(DURATION $duration)"
    continue
  }
  if {$line ne $before} { give_up "line $number differs: $before" }
  puts $output $line
}
close $first
close $second
close $output
if {![info exists duration]} { give_up "no DURATION in $later" }
file rename -force $window.new $window
puts [format "window of %.3f us, %d nets, written to %s" [expr {$duration * 1e-6}] $nets $window]
