# Chain lengths from the chain description, against the specification's 10% and the design's own
# rule of one flop between the longest and shortest chain.
set chain_count 16
set group_count 4
set balance_limit_pct 10.0
set spread_limit 1

proc give_up {text} {
  puts "FAIL chain_balance: $text"
  exit 1
}

if {![info exists ::env(CHAINS)] || ![file readable $::env(CHAINS)]} {
  give_up "no chain description at [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : {(CHAINS unset)}}]"
}

# READ THE DESCRIPTION
set channel [open $::env(CHAINS)]
set number 0
set current -1
set lengths [dict create]
set listed [dict create]
set groups [dict create]
set seen [dict create]
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -inline -all {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} continue
  if {[lindex $words 0] eq "chain"} {
    if {[scan $line " chain %d group %d length %d" chain group length] != 3 || [dict exists $lengths $chain]} {
      give_up "line $number not understood: $line"
    }
    dict set lengths $chain $length
    dict set groups $chain $group
    dict set listed $chain 0
    set current $chain
    continue
  }
  if {$current < 0 || [llength $words] != 1 || ![string is space [string index $line 0]]} {
    give_up "line $number not understood: $line"
  }
  if {[dict exists $seen [lindex $words 0]]} { give_up "[lindex $words 0] is listed twice" }
  dict set seen [lindex $words 0] $current
  dict incr listed $current
}
close $channel

# CHAINS AND GROUPS
set faults {}
if {[dict size $lengths] != $chain_count} { lappend faults "[dict size $lengths] chains, not $chain_count" }
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} { lappend faults "chain $chain is missing"; continue }
  set wanted [expr {$chain / ($chain_count / $group_count)}]
  if {[dict get $groups $chain] != $wanted} { lappend faults "chain $chain is in group [dict get $groups $chain], not $wanted" }
  if {[dict get $listed $chain] != [dict get $lengths $chain]} {
    lappend faults "chain $chain gives length [dict get $lengths $chain] but lists [dict get $listed $chain] flops"
  }
}
if {![dict size $lengths]} { give_up "no chain in $::env(CHAINS)" }

set values [dict values $lengths]
set longest [tcl::mathfunc::max {*}$values]
set shortest [tcl::mathfunc::min {*}$values]
set total [tcl::mathop::+ {*}$values]
set spread [expr {$longest - $shortest}]
set balance_pct [expr {$longest > 0 ? 100.0 * $spread / $longest : 100.0}]

set group_sizes [lrepeat $group_count 0]
dict for {chain length} $lengths {
  set group [dict get $groups $chain]
  if {$group >= 0 && $group < $group_count} { lset group_sizes $group [expr {[lindex $group_sizes $group] + $length}] }
}
set quarter [expr {double($total) / $group_count}]
for {set group 0} {$group < $group_count} {incr group} {
  set size [lindex $group_sizes $group]
  if {abs($size - $quarter) > 1.0} { lappend faults [format "group %d holds %d flops, a quarter is %.2f" $group $size $quarter] }
}

puts "chains [dict size $lengths], flops $total, lengths $shortest to $longest, groups [join $group_sizes { }]"
foreach fault $faults { puts "ERROR $fault" }
puts [format "FIGURE chain_balance_pct %.2f" $balance_pct]
puts "FIGURE chain_spread_flops $spread"

set verdict [expr {$balance_pct <= $balance_limit_pct && $spread <= $spread_limit && ![llength $faults] ? "PASS" : "FAIL"}]
puts [format "%s chain_balance: %.2f%% between longest and shortest (limit %.0f%%), %d flops apart (limit %d)" \
  $verdict $balance_pct $balance_limit_pct $spread $spread_limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
