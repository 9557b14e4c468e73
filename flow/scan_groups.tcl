source flow/setup.tcl
read_stage 3_2_place
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DRIVERS
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { return NULL }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc plain_name {inst} { string map {\\ {}} [$inst getName] }
proc root_function {inst} {
  if {$inst eq "NULL"} { return "" }
  if {[regexp {^u_clk_rst\.g_group\[[0-3]\]\.u_([a-z]+)\.u_gate$} [plain_name $inst] -> function]} { return $function }
  return ""
}
proc apb_mux {inst} { expr {$inst ne "NULL" && [string match *u_apb_clk_mux* [plain_name $inst]]} }
proc inferred_gate {inst} {
  expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [root_function $inst] eq ""}
}

# SCAN FLOPS BY ROOT GATE
# Each scan flop hangs on copy 0 of its function's root gate after synthesis, either directly or
# through a clock gate that synthesis inferred for its enable. A unit is a flop on a root gate, or an
# inferred gate with all its flops, which must stay in one group. The APB flops take gclk_aon[3]
# through the APB clock mux in test modes, so they stay in group 3 with their gates.
set units {}
set apb_flops {}
set gate_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set driver [clock_driver $inst]
  if {[inferred_gate $driver]} {
    dict lappend gate_flops [$driver getName] $inst
    continue
  }
  set function [root_function $driver]
  if {$function ne ""} {
    lappend units [list $function NULL [list $inst]]
  } elseif {[apb_mux $driver]} {
    lappend apb_flops $inst
  } else {
    error "scan flop [$inst getName] is clocked by '[expr {$driver eq "NULL" ? "" : [$driver getName]}]', not by a root gate, an inferred gate or the APB clock mux"
  }
}
set gated 0
set apb_gates 0
dict for {name flops} $gate_flops {
  set gate [$block findInst $name]
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $scan_masters} {
      error "inferred gate $name also clocks [[$iterm getInst] getName], which is no scan flop"
    }
  }
  set driver [clock_driver $gate]
  set function [root_function $driver]
  if {$function ne ""} {
    lappend units [list $function $gate $flops]
  } elseif {[apb_mux $driver]} {
    lappend apb_flops {*}$flops
    incr apb_gates
  } else {
    error "inferred gate $name is clocked by '[expr {$driver eq "NULL" ? "" : [$driver getName]}]', not by a root gate or the APB clock mux"
  }
  incr gated [llength $flops]
}

# GROUP AND CHAIN SIZES
# 16 chains of c or c+1 flops, four to a group, so that the groups differ by one flop at most.
set total [llength $apb_flops]
foreach unit $units { incr total [llength [lindex $unit 2]] }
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
# The units are ordered by the angle of their centre about the die centre and cut into four
# sectors, counterclockwise from the west, so each group's gates drive one compact part of the die.
# A unit that a sector boundary cuts is split by the angle of its flops, and the part beyond the
# boundary gets a copy of its inferred gate.
set die [$block getDieArea]
set centre_x [expr {0.5 * ([$die xMin] + [$die xMax])}]
set centre_y [expr {0.5 * ([$die yMin] + [$die yMax])}]
proc angle {x y} { expr {atan2($y - $::centre_y, $x - $::centre_x)} }
proc flop_angle {inst} {
  set box [$inst getBBox]
  angle [$box xCenter] [$box yCenter]
}
set by_angle {}
foreach unit $units {
  lassign $unit function gate flops
  set x 0.0
  set y 0.0
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $flops]
  set ordered [lmap entry [lsort -real -index 0 [lmap inst $flops { list [flop_angle $inst] $inst }]] { lindex $entry 1 }]
  lappend by_angle [list [angle [expr {$x / $count}] [expr {$y / $count}]] $function $gate $ordered]
}
set by_angle [lsort -real -index 0 $by_angle]
foreach group {0 1 2 3} {
  set room($group) [expr {$group_size($group) - ($group == 3 ? [llength $apb_flops] : 0)}]
  set members($group) {}
}
set group 0
foreach entry $by_angle {
  lassign $entry angle function gate flops
  set part 0
  while {[llength $flops]} {
    while {$room($group) == 0} { incr group }
    set count [expr {min($room($group), [llength $flops])}]
    lappend members($group) [list $function $gate $part [lrange $flops 0 [expr {$count - 1}]]]
    set flops [lrange $flops $count end]
    incr room($group) -$count
    incr part
  }
}

# RECONNECTION
# A flop on a root gate moves to its group's copy of that gate, and an inferred gate moves with all
# its flops. Every copy of a function shares the same enable register, so only the test enable
# differs between them. A part of a split unit gets a copy of the inferred gate beside its flops,
# with the same enables.
proc gate_net {group function} {
  set inst [[ord::get_db_block] findInst "u_clk_rst.g_group\\\[$group\\\].u_$function.u_gate"]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst "u_clk_rst.g_group\[$group\].u_$function.u_gate"] }
  if {$inst eq "NULL"} { error "no root gate u_clk_rst.g_group\[$group\].u_$function.u_gate" }
  return [[$inst findITerm GCLK] getNet]
}
proc move_clock {iterm net} {
  if {[$iterm getNet] eq $net} { return 0 }
  $iterm disconnect
  $iterm connect $net
  return 1
}
proc copy_gate {gate group flops} {
  set block [ord::get_db_block]
  set name "[$gate getName]_group$group"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  foreach pin {GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  [$copy findITerm GCLK] connect $net
  set x 0
  set y 0
  foreach inst $flops {
    set box [$inst getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
    move_clock [$inst findITerm CLK] $net
  }
  $copy setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
  $copy setPlacementStatus PLACED
  return $copy
}
set moved 0
set copies 0
foreach group {0 1 2 3} {
  set gates($group) 0
  foreach entry $members($group) {
    lassign $entry function gate part flops
    set net [gate_net $group $function]
    if {$gate eq "NULL"} {
      incr moved [move_clock [[lindex $flops 0] findITerm CLK] $net]
      continue
    }
    if {$part > 0} {
      set gate [copy_gate $gate $group $flops]
      incr copies
    }
    incr moved [move_clock [$gate findITerm CLK] $net]
    incr gates($group)
  }
}
if {$copies} {
  detailed_placement
  check_placement
}

# GROUP REPORT
set channel [open $build/layout/scan_groups.txt w]
foreach group {0 1 2 3} {
  set names {}
  foreach entry $members($group) { lappend names {*}[lmap inst [lindex $entry 3] { $inst getName }] }
  set by_location [llength $names]
  if {$group == 3} { lappend names {*}[lmap inst $apb_flops { $inst getName }] }
  puts $channel [list $group [lrange $chain_lengths [expr {4 * $group}] [expr {4 * $group + 3}]] $names]
  puts "group $group: [llength $names] scan flops ($by_location by location), $gates($group) inferred gates"
}
close $channel
puts "scan flops $total, $gated behind [dict size $gate_flops] inferred gates, APB flops [llength $apb_flops] in group 3\
      ($apb_gates APB gates), $moved gates and flops moved to another root gate copy, $copies inferred gates copied"

write_db $build/layout/3_3_groups.odb
