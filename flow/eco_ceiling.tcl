# CODE CEILING ECO ON THE ROUTED DATABASE
# Release 1.1's change, made on release 1.0's routed database (stage 6_1_finish) without a new
# placement or clock tree. scripts/eco_patch.py has derived the patch from the patched copy's
# synthesized netlist (ECO_PATCH). This stage adds its registers and gates, rewires the changed
# registers' inputs, gives each new register a scan group, a clock from that group's copy of its
# root gate and a place in one of the group's chains, places the new cells in free sites beside the
# nets they join, routes only the touched nets, repairs timing on the extracted wires, fills the
# gaps again and writes the layout and the chain description to ECO_OUT.
source flow/setup.tcl
source flow/scenes.tcl
read_stage 6_1_finish
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_OUT)
# Hold margin of the new paths, below the 0.05 ns of release 1.0's ECO stage (see HOLD below).
set ceiling_hold_margin 0.03
set reports $out/reports
file mkdir $reports $out/handoff

# NAMES
# The patch names cells and nets without escapes; the database escapes the brackets of
# hierarchical names.
set insts [dict create]
foreach inst [$block getInsts] { dict set insts [string map {\\ {}} [$inst getName]] $inst }
set nets [dict create]
foreach net [$block getNets] { dict set nets [string map {\\ {}} [$net getName]] $net }
set escape_brackets 0
foreach inst [$block getInsts] {
  if {[string match {*\\\[*} [$inst getName]]} { set escape_brackets 1; break }
}
proc db_name {name} {
  if {$::escape_brackets} { return [string map {[ \\[ ] \\]} $name] }
  return $name
}
proc find_cell {name} {
  if {![dict exists $::insts $name]} { error "no cell $name in the routed database" }
  dict get $::insts $name
}

# PLACE OF THE CODE PORT'S STAGE
# The code registers' centre; the patch's cells go beside it and the nets it joins.
set xs {}
set ys {}
dict for {name inst} $insts {
  if {[string match {code_data\[*\]*} $name]} {
    set box [$inst getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
}
if {[llength $xs] != 40} { error "found [llength $xs] code registers, not 40" }
set stage_x [expr {[tcl::mathop::+ {*}$xs] / 40}]
set stage_y [expr {[tcl::mathop::+ {*}$ys] / 40}]
puts "ECO: code port stage at ([microns $stage_x], [microns $stage_y]) um"
proc distance {x0 y0 x1 y1} { expr {abs($x0 - $x1) + abs($y0 - $y1)} }
proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# FILL AND INCREMENTAL ROUTING
# Fill leaves every site; it is taken out and drawn again once the new cells stand. The global
# router follows every change from here on, so only touched nets get new guides.
remove_fillers
set_wire_values
global_route -start_incremental

# PATCH
# An old signal can stand on several nets with the same function: a net and its buffered copies. A
# reset input takes the first net of its list that already resets registers, which is the root of
# the reset's tree, behind the test-mode bypass: never the synchronizer's output ahead of it, which
# has the same function with test_mode low. Repair buffers the new loads from there. Any other
# input takes the first net of its list for now, and the copy nearest the new cell once the cell
# has a place.
proc old_net {candidates pin} {
  foreach name $candidates {
    if {![dict exists $::nets $name]} { error "no net $name in the routed database" }
    set net [dict get $::nets $name]
    if {$pin ne "RESET_B"} { return $net }
    foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "RESET_B"} { return $net } }
  }
  error "no net of [lrange $candidates 0 2] fits pin $pin"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
proc net_of {ref pin} {
  lassign $ref kind value
  if {$kind eq "old"} { return [old_net $value $pin] }
  if {![dict exists $::nets $value]} {
    set net [odb::dbNet_create $::block $value]
    dict set ::nets $value $net
    lappend ::new_nets $net
  }
  dict get $::nets $value
}
set new_nets {}
set copies {}
set new_cells {}
set new_registers {}
set reconnected {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#" || ![llength $line]} continue
  set kind [lindex $line 0]
  switch $kind {
    cell - register {
      if {$kind eq "cell"} {
        lassign $line kind name master
        set pins [lrange $line 3 end]
      } else {
        lassign $line kind name master gate
        set pins [lrange $line 4 end]
        set master [string map {sg13g2_d sg13g2_sd} $master]
      }
      set cell [$db findMaster $master]
      if {$cell eq "NULL"} { error "no master $master" }
      set inst [odb::dbInst_create $block $cell [db_name $name]]
      if {$inst eq "NULL"} { error "cannot create $name" }
      dict set insts $name $inst
      foreach pin $pins {
        lassign $pin pin_name ref
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "$master has no pin $pin_name" }
        $iterm connect [net_of $ref $pin_name]
        if {[lindex $ref 0] eq "old" && [llength [lindex $ref 1]] > 1 && $pin_name ne "RESET_B"} {
          lappend copies [list $iterm [lindex $ref 1]]
        }
      }
      lappend new_cells $inst
      if {$kind eq "register"} { lappend new_registers [list $inst $gate] }
    }
    reconnect {
      lassign $line kind name pin_name ref
      set iterm [[find_cell $name] findITerm $pin_name]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [net_of $ref $pin_name]
      lappend reconnected [list $name $pin_name [$old getName]]
    }
    default { error "patch line not understood: $line" }
  }
}
close $channel
puts "ECO: [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] gates added, [llength $reconnected] inputs rewired"

# OLD LOGIC LEFT WITHOUT LOADS
# Gates whose only loads were the rewired inputs stay in place, unloaded, so that no start cell is
# removed; they are counted here.
set unloaded 0
foreach entry $reconnected {
  set net [dict get $nets [string map {\\ {}} [lindex $entry 2]]]
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {!$loads} { incr unloaded }
}
puts "ECO: $unloaded rewired inputs leave their old net without a load"

set is_new [dict create]
foreach inst $new_cells { dict set is_new $inst 1 }

# SIDES
# The change joins two places about 1,700 um apart: the register bridge's core side, where the
# address and write data arrive and the read data leave, and the code port's stage. The new
# registers of the bridge (u_apb_regs) stand beside its response registers, the others beside the
# stage, and every new gate on the side of the registers whose inputs it drives, so that the logic
# of each side stays together and only the bridge's ceilings cross, on their own wires.
set apb_points {}
foreach entry $reconnected {
  if {[string match u_apb_regs.* [lindex $entry 0]]} { lappend apb_points [centre [find_cell [lindex $entry 0]]] }
}
if {![llength $apb_points]} { error "no rewired register of the bridge to stand beside" }
set apb_x [expr {round([tcl::mathop::+ {*}[lmap p $apb_points { lindex $p 0 }]] / [llength $apb_points])}]
set apb_y [expr {round([tcl::mathop::+ {*}[lmap p $apb_points { lindex $p 1 }]] / [llength $apb_points])}]
puts "ECO: bridge side at ([microns $apb_x], [microns $apb_y]) um"
set side [dict create]
set cone_roots {}
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set here [expr {[string match u_apb_regs.* [string map {\\ {}} [$inst getName]]] ? "bridge" : "stage"}]
  dict set side $inst $here
  lappend cone_roots [list [$inst findITerm D] $here]
}
foreach entry $reconnected {
  lassign $entry name pin
  lappend cone_roots [list [[find_cell $name] findITerm $pin] [expr {[string match u_apb_regs.* $name] ? "bridge" : "stage"}]]
}
foreach root $cone_roots {
  lassign $root iterm here
  set queue [list $iterm]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![dict exists $is_new $driver] || [dict exists $side $driver]} continue
    dict set side $driver $here
    foreach input [$driver getITerms] { if {[$input isInputSignal]} { lappend queue $input } }
  }
}
set counts [dict create bridge 0 stage 0]
dict for {inst here} $side { dict incr counts $here }
puts "ECO: [dict get $counts bridge] new cells on the bridge side, [dict get $counts stage] beside the stage"

# FIRST PLACES
# Registers stand at their side. Every new gate starts at the mean of what it joins on its side: on
# an old net, its driver (resets aside); on a new net, the old pins there and the other new cells
# of its side, which move together until they settle.
proc anchor {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [dict exists $::is_new $driver]} { return {} }
  centre $driver
}
set position [dict create]
foreach inst $new_cells {
  dict set position $inst [expr {[dict get $side $inst] eq "bridge" ? [list $apb_x $apb_y] : [list $stage_x $stage_y]}]
}
set fixed_points [dict create]
foreach inst $new_cells {
  set points {}
  set partners {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[lsearch -exact $new_nets $net] < 0} {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} continue
      set point [anchor $net]
      if {[llength $point]} { lappend points $point }
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {[dict exists $is_new $cell]} {
        if {[dict get $side $cell] eq [dict get $side $inst]} { lappend partners $cell }
      } else {
        lappend points [centre $cell]
      }
    }
  }
  dict set fixed_points $inst $points
  dict set partner_cells $inst $partners
}
set registers_set [dict create]
foreach entry $new_registers { dict set registers_set [lindex $entry 0] 1 }
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set points [dict get $fixed_points $inst]
    foreach partner [dict get $partner_cells $inst] { lappend points [dict get $position $partner] }
    if {[dict exists $registers_set $inst] || ![llength $points]} { dict set next $inst [dict get $position $inst]; continue }
    set x 0.0
    set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set next $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
  set position $next
}
# Each input on a signal with copies then joins the copy whose driver stands nearest.
set rejoined 0
foreach entry $copies {
  lassign $entry iterm candidates
  lassign [dict get $position [$iterm getInst]] x y
  set best ""
  set best_distance Inf
  foreach name $candidates {
    set net [dict get $nets $name]
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [centre $driver] dx dy
    if {[distance $x $y $dx $dy] < $best_distance} { set best $net; set best_distance [distance $x $y $dx $dy] }
  }
  if {$best ne "" && $best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    incr rejoined
  }
}
puts "ECO: [llength $copies] inputs on signals with copies, $rejoined moved to a nearer copy"
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set cell [$inst getMaster]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CLOCK TREES OF THE GROUPS
# Each group's copy of a root gate drives a delay chain and then a tree of buffers down to its
# registers. A tree net may take another load while it drives fewer than eight.
set fanout_limit 8
proc tree_of {gate_name} {
  set gate [find_cell $gate_name]
  set nodes {}
  set parents {}
  set queue [list [list [[$gate findITerm GCLK] getNet] 0 -1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth parent
    set here [llength $nodes]
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}] $here]
      } elseif {$master in $::scan_masters} {
        incr registers
      }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    lappend nodes [list $net $depth $loads $registers $driver]
    lappend parents $parent
  }
  # A net leads to registers when one of its loads is a register or it feeds a net that does; the
  # branches to the macros lead to none and are left out.
  set leads [lrepeat [llength $nodes] 0]
  for {set k [expr {[llength $nodes] - 1}]} {$k >= 0} {incr k -1} {
    if {[lindex $nodes $k 3]} { lset leads $k 1 }
    if {[lindex $leads $k] && [lindex $parents $k] >= 0} { lset leads [lindex $parents $k] 1 }
  }
  set kept {}
  for {set k 0} {$k < [llength $nodes]} {incr k} {
    if {[lindex $leads $k]} { lappend kept [lindex $nodes $k] }
  }
  return $kept
}

# SCAN GROUPS AND CHAINS
# The chain description of release 1.0 gives each chain's flops in order. New registers go to the
# groups so that every group stays within one flop of a quarter and every chain within one flop of
# the others.
proc read_chains {path} {
  set channel [open $path]
  set header {}
  set current -1
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} { lappend header $line; continue }
    if {[regexp {^chain (\d+) group (\d+) length (\d+)} $line -> chain group length]} {
      set current $chain
      set ::eco_chain_group($chain) $group
      set ::eco_chain($chain) {}
      continue
    }
    if {[string trim $line] ne ""} { lappend ::eco_chain($current) [find_cell [string trim $line]] }
  }
  close $channel
  return $header
}
set chain_header [read_chains $build/handoff/chains.txt]
set old_total 0
for {set c 0} {$c < 16} {incr c} { incr old_total [llength $eco_chain($c)] }
set total [expr {$old_total + [llength $new_registers]}]
set short [expr {$total / 16}]
set long_chains [expr {$total % 16}]
# The longer chains are those already longest, one a group at most while the groups allow it.
set order [lsort -integer -decreasing -index 1 [lmap c [lsort -integer [array names eco_chain]] { list $c [llength $eco_chain($c)] }]]
set long_groups {}
foreach c [lsort -integer [array names eco_chain]] { set target($c) $short }
foreach pass {spread any} {
  foreach entry $order {
    set c [lindex $entry 0]
    if {!$long_chains || $target($c) > $short} continue
    if {$pass eq "spread" && $eco_chain_group($c) in $long_groups} continue
    set target($c) [expr {$short + 1}]
    lappend long_groups $eco_chain_group($c)
    incr long_chains -1
  }
}
foreach c [lsort -integer [array names eco_chain]] {
  set add($c) [expr {$target($c) - [llength $eco_chain($c)]}]
  if {$add($c) < 0} { error "chain $c is already longer than $target($c)" }
  incr group_room($eco_chain_group($c)) $add($c)
}
puts "ECO: chain targets [lmap c [lsort -integer [array names eco_chain]] { set target($c) }]"

# GROUP OF EACH NEW REGISTER
# Each group's tree nets are found; a register prefers the group whose tree comes nearest its first
# place, and registers are handed out in order of how much that preference is worth.
foreach group {0 1 2 3} { set trees($group) [dict create] }
set preferences {}
foreach entry $new_registers {
  lassign $entry inst gate
  lassign [dict get $position $inst] x y
  set costs {}
  foreach group {0 1 2 3} {
    if {![dict exists $trees($group) $gate]} {
      dict set trees($group) $gate [tree_of "u_clk_rst.g_group\[$group\].u_$gate.u_gate"]
    }
    set best Inf
    foreach node [dict get $trees($group) $gate] {
      lassign $node net depth loads registers driver
      if {!$registers || $driver eq ""} continue
      lassign [centre $driver] dx dy
      set best [expr {min($best, [distance $x $y $dx $dy])}]
    }
    lappend costs [list $group $best]
  }
  set costs [lsort -real -index 1 $costs]
  lappend preferences [list $inst $gate $costs [expr {[lindex $costs 1 1] - [lindex $costs 0 1]}]]
}
# Registers whose second choice costs the most pick first.
set preferences [lsort -real -decreasing -index 3 $preferences]
set group_of [dict create]
foreach entry $preferences {
  lassign $entry inst gate costs margin
  foreach choice $costs {
    set group [lindex $choice 0]
    if {$group_room($group) > 0} {
      incr group_room($group) -1
      dict set group_of $inst $group
      break
    }
  }
  if {![dict exists $group_of $inst]} { error "no group has room for [$inst getName]" }
}

# CLOCKS
# A group's new registers are clustered by eight. A cluster joins the nearest register net of its
# group's tree that has room for it within 150 um. The other clusters of the group get a branch
# that ends at the leaves' depth: from a tree net with room, a trunk of one buffer for each level
# down to the leaves but the last, then a leaf buffer at each cluster's centre, with at most 400 um
# a buffer. The shallowest net that allows this, and of those the nearest, feeds the trunk.
proc clusters {members} {
  if {[llength $members] <= $::fanout_limit} { return [list $members] }
  set xs [lmap m $members { lindex $m 1 }]
  set ys [lmap m $members { lindex $m 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set parts [expr {([llength $members] + $::fanout_limit - 1) / $::fanout_limit}]
  set first [expr {[llength $members] * ($parts / 2) / $parts}]
  concat [clusters [lrange $sorted 0 [expr {$first - 1}]]] [clusters [lrange $sorted $first end]]
}
set stage_length [dbu 400]
set clock_cells 0
foreach group {0 1 2 3} {
  foreach gate [dict keys $trees($group)] {
    set members {}
    foreach entry $new_registers {
      lassign $entry inst register_gate
      if {$register_gate ne $gate || [dict get $group_of $inst] != $group} continue
      lassign [dict get $position $inst] x y
      lappend members [list $inst $x $y]
    }
    if {![llength $members]} continue
    set nodes [dict get $trees($group) $gate]
    # The leaves' depth: the most common one of the tree's register nets.
    set depths [dict create]
    foreach node $nodes {
      lassign $node net depth loads registers driver
      if {$registers} { dict incr depths $depth }
    }
    set leaf_depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $depths] 0]
    puts [format "ECO: group %d %s tree: %d nets, register nets at depths %s" $group $gate [llength $nodes] $depths]
    # Clusters that no leaf takes share one trunk from the tree to their common centre, and each
    # gets a leaf buffer on it.
    set homeless {}
    set index 0
    foreach cluster [clusters $members] {
      set cx [expr {round([tcl::mathop::+ {*}[lmap m $cluster { lindex $m 1 }]] / [llength $cluster])}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap m $cluster { lindex $m 2 }]] / [llength $cluster])}]
      set leaf ""
      set leaf_distance Inf
      foreach node $nodes {
        lassign $node net depth loads registers driver
        if {!$registers || $driver eq "" || $depth != $leaf_depth || $loads + [llength $cluster] > $fanout_limit} continue
        lassign [centre $driver] dx dy
        set d [distance $cx $cy $dx $dy]
        if {$d <= [dbu 150] && $d < $leaf_distance} { set leaf $net; set leaf_distance $d }
      }
      if {$leaf eq ""} {
        lappend homeless [list $cluster $cx $cy]
      } else {
        foreach m $cluster { [[lindex $m 0] findITerm CLK] connect $leaf }
        puts [format "ECO: group %d %s cluster %d: %d registers on leaf %s" $group $gate $index [llength $cluster] [$leaf getName]]
      }
      incr index
    }
    if {![llength $homeless]} continue
    if {[llength $homeless] > $fanout_limit} { error "group $group $gate: [llength $homeless] clusters for one trunk" }
    set tx [expr {round([tcl::mathop::+ {*}[lmap h $homeless { lindex $h 1 }]] / [llength $homeless])}]
    set ty [expr {round([tcl::mathop::+ {*}[lmap h $homeless { lindex $h 2 }]] / [llength $homeless])}]
    set best ""
    foreach node $nodes {
      lassign $node net depth loads registers driver
      if {$driver eq "" || $registers || $depth >= $leaf_depth} continue
      set stages [expr {$leaf_depth - $depth}]
      # The net takes the trunk's first buffer, or with no trunk every leaf buffer.
      if {$loads + ($stages > 1 ? 1 : [llength $homeless]) > $fanout_limit} continue
      lassign [centre $driver] dx dy
      set d [distance $tx $ty $dx $dy]
      if {$d > $stages * $stage_length} continue
      if {$best eq "" || $stages < [lindex $best 3] || ($stages == [lindex $best 3] && $d < [lindex $best 4])} {
        set best [list $net $dx $dy $stages $d]
      }
    }
    if {$best eq ""} { error "group $group $gate tree has no net with room within reach of ([microns $tx], [microns $ty])" }
    lassign $best net dx dy stages distance_um
    proc clock_buffer {name master x y input} {
      set cell [[ord::get_db] findMaster $master]
      set buffer [odb::dbInst_create [ord::get_db_block] $cell $name]
      $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      lappend ::new_cells $buffer
      incr ::clock_cells
      return $net
    }
    # The trunk's first buffer stands at the tree net's driver, so that the tree's own registers
    # see only one more pin on that net and keep their arrival; the others stand evenly on the way
    # to the centre, and the leaf buffers at their clusters.
    set trunk [expr {$stages - 1}]
    for {set stage 1} {$stage <= $trunk} {incr stage} {
      set x [expr {$dx + ($tx - $dx) * ($stage - 1) / double($trunk)}]
      set y [expr {$dy + ($ty - $dy) * ($stage - 1) / double($trunk)}]
      set net [clock_buffer eco_clock_g${group}_${gate}_trunk_$stage sg13g2_buf_16 [expr {round($x)}] [expr {round($y)}] $net]
    }
    set index 0
    foreach entry $homeless {
      lassign $entry cluster cx cy
      set leaf [clock_buffer eco_clock_g${group}_${gate}_leaf_$index $eco_clock_buffer $cx $cy $net]
      foreach m $cluster { [[lindex $m 0] findITerm CLK] connect $leaf }
      incr index
    }
    puts [format "ECO: group %d %s: %d clusters on a trunk of %d buffers from %s, %.0f um away, with a leaf buffer each" \
      $group $gate [llength $homeless] [expr {$stages - 1}] [[lindex $best 0] getName] [microns $distance_um]]
  }
}
puts "ECO: $clock_cells clock buffers added"

# SCAN ENABLE
# The scan enable tree (flow/scan_enable.tcl) has leaves of eight. Each cluster of new registers
# gets a buffer of its own, fed from the nearest net of the tree's true polarity with room.
set enable_nets {}
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![string match scan_enable_* [$driver getName]] || [string match *logic_inverted* [$driver getName]]} continue
  if {[[$driver getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads < $fanout_limit} { lappend enable_nets [list $net $driver $loads] }
}
set members [lmap entry $new_registers { lassign [dict get $position [lindex $entry 0]] x y; list [lindex $entry 0] $x $y }]
set index 0
foreach cluster [clusters $members] {
  set cx [expr {round([tcl::mathop::+ {*}[lmap m $cluster { lindex $m 1 }]] / [llength $cluster])}]
  set cy [expr {round([tcl::mathop::+ {*}[lmap m $cluster { lindex $m 2 }]] / [llength $cluster])}]
  set best ""
  set best_distance Inf
  set position_in_list 0
  foreach entry $enable_nets {
    lassign $entry net driver loads
    lassign [centre $driver] dx dy
    set d [distance $cx $cy $dx $dy]
    if {$loads < $fanout_limit && $d < $best_distance} { set best $position_in_list; set best_distance $d }
    incr position_in_list
  }
  if {$best eq ""} { error "no scan enable net has room" }
  lassign [lindex $enable_nets $best] net driver loads
  lset enable_nets $best 2 [expr {$loads + 1}]
  set cell [$db findMaster sg13g2_buf_2]
  set buffer [odb::dbInst_create $block $cell eco_scan_enable_$index]
  $buffer setLocation [expr {$cx - [$cell getWidth] / 2}] [expr {$cy - [$cell getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set enable [odb::dbNet_create $block eco_scan_enable_${index}_net]
  [$buffer findITerm X] connect $enable
  foreach m $cluster { [[lindex $m 0] findITerm SCE] connect $enable }
  # Like the rest of the tree, kept from repair, which does not see nets under case analysis.
  $buffer setDoNotTouch 1
  lappend new_cells $buffer
  puts [format "ECO: scan enable cluster %d: %d registers, fed from %s %.0f um away" $index [llength $cluster] [$driver getName] [microns $best_distance]]
  incr index
}

# STITCHING
# A chain's new registers are ordered from nearest to nearest and go in as one run between the two
# neighbouring flops that lengthen the chain least. No run goes last, so every chain keeps its end.
set chain_cost [dict create]
foreach group {0 1 2 3} {
  set waiting {}
  foreach entry $new_registers {
    set inst [lindex $entry 0]
    if {[dict get $group_of $inst] == $group} { lappend waiting [list $inst {*}[dict get $position $inst]] }
  }
  # Runs are cut from the group's registers in order across the die, so each run stays together.
  set waiting [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $waiting]] { lindex $entry 0 }]
  foreach c [lsort -integer [array names eco_chain]] {
    if {$eco_chain_group($c) != $group || !$add($c)} continue
    set run {}
    # Take the registers nearest the chain's flops first.
    for {set k 0} {$k < $add($c)} {incr k} {
      if {![llength $waiting]} { error "group $group has fewer new registers than its chains need" }
      lappend run [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
    }
    set ordered [list [lindex $run 0]]
    set left [lrange $run 1 end]
    while {[llength $left]} {
      lassign [dict get $position [lindex $ordered end]] x y
      set best 0
      set best_distance Inf
      set k 0
      foreach inst $left {
        lassign [dict get $position $inst] ix iy
        if {[distance $x $y $ix $iy] < $best_distance} { set best $k; set best_distance [distance $x $y $ix $iy] }
        incr k
      }
      lappend ordered [lindex $left $best]
      set left [lreplace $left $best $best]
    }
    lassign [dict get $position [lindex $ordered 0]] fx fy
    lassign [dict get $position [lindex $ordered end]] lx ly
    set flops $eco_chain($c)
    set best_gap -1
    set best_cost Inf
    for {set k 0} {$k < [llength $flops] - 1} {incr k} {
      lassign [centre [lindex $flops $k]] ax ay
      lassign [centre [lindex $flops [expr {$k + 1}]]] bx by
      set cost [expr {[distance $ax $ay $fx $fy] + [distance $lx $ly $bx $by] - [distance $ax $ay $bx $by]}]
      if {$cost < $best_cost} { set best_gap $k; set best_cost $cost }
    }
    set before [lindex $flops $best_gap]
    set after [lindex $flops [expr {$best_gap + 1}]]
    set scan_net [[$after findITerm SCD] getNet]
    foreach inst $ordered {
      [$inst findITerm SCD] connect $scan_net
      set scan_net [[$inst findITerm Q] getNet]
    }
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $scan_net
    set eco_chain($c) [concat [lrange $flops 0 $best_gap] $ordered [lrange $flops [expr {$best_gap + 1}] end]]
    puts [format "ECO: chain %d takes %d registers after %s (%.0f um more scan wire)" $c [llength $ordered] \
      [string map {\\ {}} [$before getName]] [microns $best_cost]]
  }
  if {[llength $waiting]} { error "group $group has [llength $waiting] new registers left over" }
}

# LEGAL PLACES
# Every start cell is locked until the layout is written, so that legalization, repair and the
# antenna diodes move only new cells.
set new_set [dict create]
foreach inst $new_cells { dict set new_set $inst 1 }
set start_locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked $inst
  }
}
set wanted [dict create]
foreach inst $new_cells { dict set wanted $inst [$inst getLocation] }
detailed_placement
set moved_most 0
foreach inst $new_cells {
  lassign [dict get $wanted $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved_most [expr {max($moved_most, [distance $x0 $y0 $x1 $y1])}]
}
puts [format "ECO: %d new cells legalized, the farthest %.1f um from its first place" [llength $new_cells] [microns $moved_most]]
check_placement

# CHAIN AND STAGGER DESCRIPTION
set channel [open $out/handoff/chains.txt w]
puts $channel "# Scan chains of ocmp after the code ceiling ECO, written by flow/eco_ceiling.tcl"
foreach line [lrange $chain_header 1 end] {
  if {[regexp {^# (\d)\s+4n\+} $line -> group]} {
    set size 0
    foreach c [array names eco_chain] { if {$eco_chain_group($c) == $group} { incr size [llength $eco_chain($c)] } }
    set line [format "# %-5d  4n+%d          %-27d  %-5d  %d-%d" $group $group [expr {10 * $group}] $size [expr {4 * $group}] [expr {4 * $group + 3}]]
  }
  puts $channel $line
}
for {set c 0} {$c < 16} {incr c} {
  puts $channel ""
  puts $channel "chain $c group $eco_chain_group($c) length [llength $eco_chain($c)] in scan_in\[$c\] out scan_out\[$c\]"
  foreach inst $eco_chain($c) { puts $channel "  [string map {\\ {}} [$inst getName]]" }
}
close $channel

# ROUTE THE TOUCHED NETS
proc touched_nets {cells extra} {
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  foreach net $extra { if {[$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net } }
  return $touched
}
set rewired {}
foreach entry $reconnected {
  lassign $entry name pin old
  lappend rewired [dict get $nets [string map {\\ {}} $old]] [[[find_cell $name] findITerm $pin] getNet]
}
for {set c 0} {$c < 16} {incr c} {
  foreach inst $eco_chain($c) { if {[dict exists $new_set $inst]} { lappend rewired [[$inst findITerm SCD] getNet] } }
}
set touched [touched_nets $new_cells $rewired]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/drc_patch.rpt -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)
write_db $out/eco_1_patch.odb

# TIMING ON THE EXTRACTED WIRES
# As in the 1.0 ECO stage (flow/eco.tcl): the kit's nominal extraction scaled to each corner, then
# repair of slew, load, setup and hold, with every other cell locked.
proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::views/IHP_rcx_patterns.rules
  write_spef $stem.spef
  exec python3 scripts/handoff_spef.py $stem.spef $stem
}
set stem $out/eco_extracted
extract_corners $stem
set ::clock_tree_built 1
foreach mode $timing_modes { read_sdc -mode $mode constraints/ocmp_$mode.sdc }
read_spef -name slow ${stem}_slow.spef
read_spef -name fast ${stem}_fast.spef
foreach mode $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef slow
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef fast
}
report_scenes $reports/before_repair.txt
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# Start cells are kept as they are: repair buffers their nets and sizes only the ECO's own cells.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend kept $inst
}
global_route -start_incremental
set_wire_values
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin
# HOLD
# Each scan input under the margin gets one delay cell of its own at the pin. The scan paths shift
# at 25 MHz, so the cell costs no setup that matters. Hold repair added 157 buffers for two such
# endpoints at 0.05 ns and 94 for one at 0.02 ns, so it is kept for other endpoints only.
set hold_cells 0
set other_hold 0
foreach mode $timing_modes {
  with_output_to_variable text [list report_checks -path_delay min -scene ${mode}_fast -slack_max $ceiling_hold_margin \
    -group_path_count 200 -endpoint_path_count 1 -format end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(SCD|D)\s} $line -> cell pin]} continue
    set name [string map {\\ {}} $cell]
    if {$pin ne "SCD"} { incr other_hold; continue }
    set inst [find_cell $name]
    set iterm [$inst findITerm SCD]
    if {[string match eco_ceiling_hold_* [[driver_of [$iterm getNet]] getName]]} continue
    lassign [centre $inst] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $cell/SCD] -location [list [microns $x] [microns $y]] \
      -buffer_name eco_ceiling_hold_$hold_cells -net_name eco_ceiling_hold_net_$hold_cells
    incr hold_cells
  }
}
puts "ECO: $hold_cells scan inputs under the hold margin get a delay cell, $other_hold other endpoints"
if {$other_hold} { repair_timing -hold -hold_margin $ceiling_hold_margin }
foreach inst $kept { $inst setDoNotTouch 0 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master location
    if {$master eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED; lappend locked $inst }
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  lappend changed $inst
}
set touched [touched_nets $changed {}]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: repair changed [llength $changed] cells, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/drc_repair.rpt -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)
repair_antennas $antenna_diode -ratio_margin 30
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)
check_antennas -report_file $reports/antenna.txt
filler_placement $fill_cells
global_connect
check_placement

# TIMING AFTER THE ECO
extract_corners $stem
read_spef -name slow ${stem}_slow.spef
read_spef -name fast ${stem}_fast.spef
report_scenes $reports/after.txt

# FINAL VIEWS
foreach inst $start_locked { $inst setPlacementStatus PLACED }
write_def $out/ocmp_final.def
write_verilog $out/ocmp_final.v
write_db $out/eco_2_final.odb
drt::check_drc -output_file $reports/final_drc.rpt
