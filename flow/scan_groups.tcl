source flow/setup.tcl
read_stage 3_2_place
set block [ord::get_db_block]

# SCAN FLOPS BY ROOT GATE
# Each scan flop hangs on copy 0 of its function's root gate after synthesis. The APB flops take
# gclk_aon[3] through the APB clock mux in test modes, so they stay in group 3.
set gate_pattern {^u_clk_rst\.g_group\\?\[([0-3])\\?\]\.u_([a-z]+)\.u_gate$}
set flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set net [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {[regexp $gate_pattern $driver -> group function]} {
    lappend flops [list $inst $function]
  } elseif {[string match *u_apb_clk_mux* $driver]} {
    lappend apb_flops $inst
  } else {
    error "scan flop [$inst getName] is clocked by '$driver', not by a root gate or the APB clock mux"
  }
}

# GROUP AND CHAIN SIZES
# 16 chains of c or c+1 flops, four to a group, so that the groups differ by one flop at most.
set total [expr {[llength $flops] + [llength $apb_flops]}]
set shortest [expr {$total / 16}]
set longer [expr {$total % 16}]
set chain_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set index [expr {$chain % 4}]
  # The longer chains go round the groups first, so their counts stay within one flop.
  set rank [expr {$index * 4 + $group}]
  lappend chain_lengths [expr {$shortest + ($rank < $longer)}]
}
foreach group {0 1 2 3} {
  set group_size($group) [tcl::mathop::+ {*}[lrange $chain_lengths [expr {4 * $group}] [expr {4 * $group + 3}]]]
}
if {[llength $apb_flops] > $group_size(3)} { error "[llength $apb_flops] APB flops exceed group 3's $group_size(3)" }

# GROUPS BY LOCATION
# The other flops are ordered by their angle about the die centre and cut into four sectors,
# counterclockwise from the west, so each group's gates drive one compact part of the die.
set die [$block getDieArea]
set centre_x [expr {0.5 * ([$die xMin] + [$die xMax])}]
set centre_y [expr {0.5 * ([$die yMin] + [$die yMax])}]
set by_angle {}
foreach entry $flops {
  set box [[lindex $entry 0] getBBox]
  set angle [expr {atan2([$box yCenter] - $centre_y, [$box xCenter] - $centre_x)}]
  lappend by_angle [list $angle {*}$entry]
}
set by_angle [lsort -real -index 0 $by_angle]
set start 0
foreach group {0 1 2 3} {
  set count [expr {$group_size($group) - ($group == 3 ? [llength $apb_flops] : 0)}]
  set members($group) [lrange $by_angle $start [expr {$start + $count - 1}]]
  incr start $count
}

# RECONNECTION
# Each flop moves to its group's copy of its function's gate. Every copy of a function shares
# the same enable register, so only the test enable differs between them.
proc gate_net {group function} {
  set inst [[ord::get_db_block] findInst "u_clk_rst.g_group\\\[$group\\\].u_$function.u_gate"]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst "u_clk_rst.g_group\[$group\].u_$function.u_gate"] }
  if {$inst eq "NULL"} { error "no root gate u_clk_rst.g_group\[$group\].u_$function.u_gate" }
  return [[$inst findITerm GCLK] getNet]
}
set moved 0
foreach group {0 1 2 3} {
  foreach entry $members($group) {
    lassign $entry angle inst function
    set clock [$inst findITerm CLK]
    set net [gate_net $group $function]
    if {[$clock getNet] ne $net} {
      $clock disconnect
      $clock connect $net
      incr moved
    }
  }
}

# GROUP REPORT
set channel [open $build/layout/scan_groups.txt w]
foreach group {0 1 2 3} {
  set names [lmap entry $members($group) { [lindex $entry 1] getName }]
  if {$group == 3} { lappend names {*}[lmap inst $apb_flops { $inst getName }] }
  puts $channel [list $group [lrange $chain_lengths [expr {4 * $group}] [expr {4 * $group + 3}]] $names]
  puts "group $group: [llength $names] scan flops ([llength $members($group)] by location)"
}
close $channel
puts "scan flops $total, APB flops [llength $apb_flops] in group 3, $moved moved to another gate copy"

write_db $build/layout/3_3_groups.odb
