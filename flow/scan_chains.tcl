source flow/setup.tcl
read_stage 3_3_groups
set block [ord::get_db_block]

# CHAIN ENDS
# A chain's last flop also drives its scan output, a port that the crossing check sees in every
# mode. The last flop must therefore take no part in a clock domain crossing: it is no first stage
# of a synchronizer (register meta of sync_cell), drives none, is no APB flop and is not in the APB
# bridge, whose held request and response words cross too.
proc first_stage {inst} {
  regexp {\.meta(\[\d+\])?(\$|$)} [string map {\\ {}} [$inst getName]]
}
proc drives_first_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[first_stage $inst]} { return 1 }
    set master [[$inst getMaster] getName]
    if {$depth < 4 && [string match sg13g2_buf_* $master] && [drives_first_stage [[$inst findITerm X] getNet] [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}
# A flop's clock root is the root gate or APB clock mux that drives its clock pin, directly or
# through a clock gate that synthesis inferred.
proc clock_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc clock_root {inst} {
  set driver [clock_driver $inst]
  if {$driver ne "NULL" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"
      && ![string match u_clk_rst.* [string map {\\ {}} [$driver getName]]]} {
    set driver [clock_driver $driver]
  }
  expr {$driver eq "NULL" ? "" : [$driver getName]}
}
proc fit_to_end_chain {inst} {
  if {[first_stage $inst] || [string match u_apb_regs.* [$inst getName]]} { return 0 }
  if {[string match *u_apb_clk_mux* [clock_root $inst]]} { return 0 }
  set output [[$inst findITerm Q] getNet]
  expr {$output eq "NULL" || ![drives_first_stage $output]}
}

# GROUP OF EACH SCAN FLOP
# The group is the root gate copy that clocks the flop; the APB flops belong to group 3.
set gate_pattern {^u_clk_rst\.g_group\\?\[([0-3])\\?\]\.u_[a-z]+\.u_gate$}
foreach group {0 1 2 3} { set members($group) {} }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set driver [clock_root $inst]
  if {[regexp $gate_pattern $driver -> group]} {
    lappend members($group) $inst
  } elseif {[string match *u_apb_clk_mux* $driver]} {
    lappend members(3) $inst
  } else {
    error "scan flop [$inst getName] is clocked by '$driver'"
  }
}

# CHAIN LENGTHS
# Chains 4g to 4g+3 belong to group g. Each group splits into chains of equal length, with the
# longer ones first, so all 16 stay within one flop of each other.
set total 0
foreach group {0 1 2 3} { incr total [llength $members($group)] }
foreach group {0 1 2 3} {
  set size [llength $members($group)]
  for {set index 0} {$index < 4} {incr index} {
    set length([expr {4 * $group + $index}]) [expr {$size / 4 + ($index < $size % 4)}]
  }
}

# PORT PLACES
proc port_point {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xCenter] [$box yCenter]
}

# CHAINS BY LOCATION
# Within a group the flops are ordered by angle about the die centre and cut into four narrow
# sectors. Each chain then runs from the flop nearest its scan input to the nearest unvisited
# flop, step by step.
set die [$block getDieArea]
set centre_x [expr {0.5 * ([$die xMin] + [$die xMax])}]
set centre_y [expr {0.5 * ([$die yMin] + [$die yMax])}]
foreach group {0 1 2 3} {
  set by_angle {}
  foreach inst $members($group) {
    set box [$inst getBBox]
    lappend by_angle [list [expr {atan2([$box yCenter] - $centre_y, [$box xCenter] - $centre_x)}] $inst [$box xCenter] [$box yCenter]]
  }
  set by_angle [lsort -real -index 0 $by_angle]
  set start 0
  for {set index 0} {$index < 4} {incr index} {
    set chain [expr {4 * $group + $index}]
    set left [lrange $by_angle $start [expr {$start + $length($chain) - 1}]]
    incr start $length($chain)
    lassign [port_point "scan_in\[$chain\]"] x y
    set order {}
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set position 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 2] - $x) + abs([lindex $entry 3] - $y)}]
        if {$distance < $best_distance} { set best $position; set best_distance $distance }
        incr position
      }
      set entry [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $entry 1]
      lassign [lrange $entry 2 3] x y
    }
    # The nearest flop from the end that may end a chain moves to the end.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && ![fit_to_end_chain [lindex $order $last]]} { incr last -1 }
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }
    set chains($chain) $order
  }
}

# STITCHING
# scan_in[i] feeds the first flop's SCD through a buffer at the port, each Q the next SCD, and the
# last Q drives scan_out[i] through another. What held the output low and the tie cells that held
# SCD low go once they drive nothing.
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]"]
    $q connect $net
  }
  return $net
}
proc port_buffer {name bterm input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::port_buffer] $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  # Repair takes out buffers that it finds of no use for timing, so the port's own one is kept.
  $buffer setDoNotTouch 1
}
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1} { remove_drivers $input }
    }
  }
  odb::dbNet_destroy $net
}
set old_ties {}
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $input_net
  }
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  port_buffer scan_in_buffer_$chain $input $input_net $previous
  foreach inst $chains($chain) {
    set scan_data [$inst findITerm SCD]
    set tie_net [$scan_data getNet]
    if {$tie_net ne "NULL"} { lappend old_ties $tie_net; $scan_data disconnect }
    $scan_data connect $previous
    set previous [output_net $inst]
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output getNet]
  if {$port_net ne "NULL"} {
    $output disconnect
    remove_drivers $port_net
  }
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $output connect $port_net
  port_buffer scan_out_buffer_$chain $output $previous $port_net
}
set removed 0
foreach net [lsort -unique $old_ties] {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
  incr removed
}
puts "stitched 16 chains, removed $removed tie cells"

detailed_placement
check_placement

# CHAIN AND STAGGER DESCRIPTION
file mkdir $build/handoff
set channel [open $build/handoff/chains.txt w]
puts $channel "# Scan chains of ocmp, written by flow/scan_chains.tcl"
puts $channel "#"
puts $channel "# Shift with test_mode = 1 and scan_en = 1 on a 10 ns tester clock at clk. A reset (rst_n low) sets"
puts $channel "# the stagger counter to 0. Tester edge k after the reset clocks group k mod 4 only, so each group"
puts $channel "# shifts at 25 MHz, 10 ns after the previous one. A chain shifts one bit per four tester edges."
puts $channel "#"
puts $channel "# group  tester edges  first edge after reset (ns)  flops  chains"
foreach group {0 1 2 3} {
  puts $channel [format "# %-5d  4n+%d          %-27d  %-5d  %d-%d" $group $group [expr {10 * $group}] \
    [llength $members($group)] [expr {4 * $group}] [expr {4 * $group + 3}]]
}
puts $channel "#"
puts $channel "# Each chain: scan_in\[i\] -> first flop listed -> ... -> last flop listed -> scan_out\[i\]."
for {set chain 0} {$chain < 16} {incr chain} {
  puts $channel ""
  puts $channel "chain $chain group [expr {$chain / 4}] length [llength $chains($chain)] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach inst $chains($chain) { puts $channel "  [string map {\\ {}} [$inst getName]]" }
}
close $channel
set lengths [lmap chain [lsort -integer [array names chains]] { llength $chains($chain) }]
puts "chain lengths $lengths, $total scan flops"

write_db $build/layout/3_4_chains.odb
