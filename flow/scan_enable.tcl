source flow/setup.tcl
read_stage 3_4_chains
set block [ord::get_db_block]
file mkdir $build/reports/3_5_scan_enable

# LOADS OF SCAN_EN
# The buffers and inverters that placement's repair put between scan_en and its loads are taken out,
# and each load keeps the polarity that reached it. scan_en is held by case analysis in every timing
# mode, so no later repair sees the slew or load of these nets, and timing repair shrinks their cells
# to the smallest size. The tree is therefore built here once, and its cells are kept from repair.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set loads {}
set old_cells {}
set queue [list [list $port_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend queue [list [$pin getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
        }
      }
      lappend old_cells $inst
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
}
foreach entry $loads { [lindex $entry 0] disconnect }
foreach inst $old_cells {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $nets { odb::dbNet_destroy $net }
}
puts "scan_en: [llength $old_cells] old buffers and inverters removed, [llength $loads] loads"

# LOADS BY CORNER AND CHANNEL
# The scan flops and the inferred clock gates are split by the die's quarters rather than by scan
# group, because the APB flops of group 3 stand outside its sector and would stretch its leaves.
# The channel between two stacked macros of a corner is open only at its mouth, so a net from
# inside to a load just across a macro runs out round the mouth. Its loads therefore get a subtree
# of their own. The loads in the clock and reset logic form a set of their own for each polarity.
set die [$block getDieArea]
proc location {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}
proc corner {x y} {
  set die [[ord::get_db_block] getDieArea]
  string cat [expr {$y < [$die yCenter] ? "south" : "north"}]_[expr {$x < [$die xCenter] ? "west" : "east"}]
}
set channels {}
foreach lower [sram_instances] {
  set below [$lower getBBox]
  foreach upper [sram_instances] {
    set above [$upper getBBox]
    set gap [expr {[$above yMin] - [$below yMax]}]
    if {[$above xMin] == [$below xMin] && $gap > 0 && $gap < [$below dy]} {
      lappend channels [list [$below xMin] [$below yMax] [$below xMax] [$above yMin]]
    }
  }
}
foreach entry $loads {
  lassign $entry iterm inverted
  set inst [$iterm getInst]
  lassign [location $inst] x y
  if {[[$inst getMaster] getName] in [concat $scan_masters sg13g2_slgcp_1] && !$inverted} {
    set set [corner $x $y]
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y > $y0 && $y < $y1} {
        set set [corner [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]_channel
      }
    }
  } else {
    set set logic_[expr {$inverted ? "inverted" : "true"}]
  }
  lappend members($set) [list $x $y $iterm]
}

# CELLS
# Each node of the tree drives at most the kit's eight loads. Its buffer is the smallest whose
# estimated output slew at the slow corner stays under the target, from the drive resistance, the
# pins and the wire to the farthest load. scan_en is held in every timed mode and changes at least a
# tester period before a shift or capture edge, so the target only keeps a wide margin to the kit's
# slew limit of 2.5 ns.
set fanout 8
set target_slew 0.5                      ;# ns
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set wire_resistance 2.07e-3              ;# kOhm/um, as the flow's estimates
set wire_capacitance 1.73e-4             ;# pF/um
foreach cell $tree_cells {
  set drive($cell) [get_property [get_lib_pins */$cell/X] drive_resistance]
}
proc input_capacitance {iterm} {
  set inst [$iterm getInst]
  get_property [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] capacitance
}
proc centroid {nodes} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  list [expr {round($x / [llength $nodes])}] [expr {round($y / [llength $nodes])}]
}
proc choose_cell {nodes x y} {
  set pins 0.0
  set star 0.0
  set farthest 0.0
  foreach node $nodes {
    lassign $node node_x node_y iterm
    set pins [expr {$pins + [input_capacitance $iterm]}]
    set distance [microns [expr {abs($node_x - $x) + abs($node_y - $y)}]]
    set star [expr {$star + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
  # A Steiner route shares about a quarter of the star's length.
  set load [expr {$pins + 0.75 * $star * $::wire_capacitance}]
  set wire_delay [expr {0.5 * $::wire_resistance * $::wire_capacitance * $farthest * $farthest}]
  foreach cell $::tree_cells {
    if {2.2 * ($::drive($cell) * $load + $wire_delay) <= $::target_slew} { return $cell }
  }
  return [lindex $::tree_cells end]
}

# CLUSTERS
# Nodes are cut along the longer side of their box at a count that leaves every part a whole number
# of full clusters, so all clusters but one hold close to eight.
proc clusters {nodes} {
  set count [llength $nodes]
  if {$count <= $::fanout} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set parts [expr {($count + $::fanout - 1) / $::fanout}]
  set first [expr {$count * ($parts / 2) / $parts}]
  concat [clusters [lrange $sorted 0 [expr {$first - 1}]]] [clusters [lrange $sorted $first end]]
}

# NODES
set created {}
proc drive {name master nodes {location {}}} {
  if {![llength $location]} { set location [centroid $nodes] }
  lassign $location x y
  if {$master eq ""} { set master [choose_cell $nodes $x $y] }
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { $pin connect $net }
  }
  foreach node $nodes { [lindex $node 2] connect $net }
  lappend ::created $inst
  list $x $y [$inst findITerm A]
}
proc grow {name nodes {root_master ""}} {
  set level 1
  while {[llength $nodes] > $::fanout} {
    set index 0
    set nodes [lmap cluster [clusters $nodes] {
      set node [drive ${name}_${level}_$index "" $cluster]
      incr index
      set node
    }]
    incr level
  }
  drive ${name}_root $root_master $nodes
}

# TREE
# One subtree a corner, joined by a buffer of its own with the subtree of the corner's channel, and
# one for each polarity of the logic loads, all driven by a trunk. The root gate cluster takes the
# rows about the die centre (flow/cts.tcl), so the trunk stands ten rows north of it, on the way to
# the port.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set roots {}
foreach set [lsort [array names members]] {
  if {[string match *_channel $set]} continue
  set root_master [expr {$set eq "logic_inverted" ? "sg13g2_inv_2" : ""}]
  set root [grow scan_enable_$set $members($set) $root_master]
  if {[info exists members(${set}_channel)]} {
    set channel_root [grow scan_enable_${set}_channel $members(${set}_channel)]
    set root [drive scan_enable_${set}_head "" [list $root $channel_root]]
  }
  lappend roots $root
}
set trunk [drive scan_enable_trunk "" $roots [list [$die xCenter] [expr {[$die yCenter] + 10 * $row_height}]]]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_node [drive scan_en_buffer "" [list $trunk] [list [$port_box xCenter] [expr {[$port_box yMin] - $row_height}]]]
[lindex $port_node 2] connect $port_net
foreach inst $created { $inst setDoNotTouch 1 }

detailed_placement
check_placement

# REPORT
# Cells, fanout and the span of each net of the tree, widest span first.
set channel [open $build/reports/3_5_scan_enable/tree.txt w]
set cells [dict create]
set rows {}
set widest 0
foreach inst $created {
  dict incr cells [[$inst getMaster] getName]
  set net [[lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0] getNet]
  set xs {}
  set ys {}
  set sinks 0
  foreach pin [$net getITerms] {
    lassign [location [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
    if {[$pin isInputSignal]} { incr sinks }
  }
  set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set widest [expr {max($widest, $sinks)}]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $sinks $span]
}
set summary "scan_en tree: [llength $created] cells ([join [lmap {cell count} $cells { string cat $count " " $cell }] {, }]), widest fanout $widest, [llength $loads] loads"
puts $summary
puts $channel $summary
puts $channel [format "%-40s %-14s %6s %10s" cell master fanout "span (um)"]
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $channel [format "%-40s %-14s %6d %10.1f" {*}$row]
}
close $channel
if {$widest > $fanout} { error "scan_en tree: a node drives $widest loads, over $fanout" }

write_db $build/layout/3_5_scan_enable.odb
