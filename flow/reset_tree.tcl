source flow/setup.tcl
read_stage 3_1_spares
set block [ord::get_db_block]
set reports $build/reports/3_2_reset
file mkdir $reports

# RESET ROOTS
# Each synchronizer's second flop drives the test_mode mux whose output is the domain's reset. The
# tree starts at that mux, and the buffers that placement put after it are taken out.
proc driven_cell {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found [$iterm getInst] }
  }
  if {[llength $found] != 1} { error "[$net getName] drives [llength $found] cells, not one" }
  return [lindex $found 0]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "[$inst getName] drives no net"
}
proc is_buffer {inst} { regexp {^sg13g2_(buf|dlygate)_} [[$inst getMaster] getName] }

set resets {}
foreach {domain synchronizer} $reset_synchronizers {
  set second [$block findInst "u_clk_rst.$synchronizer.u_sync.q\$_DFF_PN0_"]
  if {$second eq "NULL"} { error "no synchronizer flop in u_clk_rst.$synchronizer" }
  set mux [driven_cell [[$second findITerm Q] getNet]]
  while {[is_buffer $mux]} { set mux [driven_cell [output_net $mux]] }
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "$domain reset: the synchronizer drives [$mux getName], not the test_mode mux"
  }
  dict set resets $domain [list $second $mux]
}

# LOADS
# Every pin behind the old buffers becomes a load of the new tree. An inverter would split the
# reset into two polarities, which the tree does not build.
set old_cells {}
foreach domain [dict keys $resets] {
  lassign [dict get $resets $domain] second mux
  set loads {}
  set nets [list [output_net $mux]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} { error "$domain reset: inverter [$inst getName] on the reset" }
      if {[is_buffer $inst]} {
        lappend nets [output_net $inst]
        lappend old_cells $inst
      } else {
        lappend loads $iterm
      }
    }
  }
  dict set reset_loads $domain $loads
}
foreach inst $old_cells {
  set net [output_net $inst]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach domain [dict keys $resets] {
  foreach iterm [dict get $reset_loads $domain] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
}
puts "reset trees: [llength $old_cells] old buffers removed"

# PLACES OF THE LOADS
# The clock stage moves the enable registers and the stagger counter to the die centre, so these
# loads are taken there.
proc load_place {iterm} {
  set inst [$iterm getInst]
  if {[string match u_clk_rst.* [$inst getName]]} {
    set die [[ord::get_db_block] getDieArea]
    return [list [$die xCenter] [$die yCenter]]
  }
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

# CELLS
# A node's buffer is the smallest whose estimated output slew at the slow corner stays under the
# target, from its drive resistance, the pins and the wire to the farthest load.
foreach cell $reset_tree_cells {
  set drive($cell) [get_property [get_lib_pins */$cell/X] drive_resistance]
}
proc pin_capacitance {iterm} {
  get_property [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] capacitance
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
    set pins [expr {$pins + [pin_capacitance $iterm]}]
    set distance [microns [expr {abs($node_x - $x) + abs($node_y - $y)}]]
    set star [expr {$star + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
  # A Steiner route shares about a quarter of the star's length.
  set load [expr {$pins + 0.75 * $star * $::wire_capacitance}]
  set wire_delay [expr {0.5 * $::wire_resistance * $::wire_capacitance * $farthest * $farthest}]
  foreach cell $::reset_tree_cells {
    if {2.2 * ($::drive($cell) * $load + $wire_delay) <= $::reset_tree_slew} { return $cell }
  }
  return [lindex $::reset_tree_cells end]
}

# CLUSTERS
# Nodes are cut along the longer side of their box at a count that leaves every part a whole number
# of full clusters, so all clusters but one hold close to the fanout.
proc clusters {nodes} {
  set count [llength $nodes]
  if {$count <= $::reset_tree_fanout} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set parts [expr {($count + $::reset_tree_fanout - 1) / $::reset_tree_fanout}]
  set first [expr {$count * ($parts / 2) / $parts}]
  concat [clusters [lrange $sorted 0 [expr {$first - 1}]]] [clusters [lrange $sorted $first end]]
}

# TREES
# Every level is clustered whole, so every pin sees the same number of buffers. The root buffer
# stands at the centre of its children, with the mux and the synchronizer beside it.
proc drive {name nodes} {
  lassign [centroid $nodes] x y
  set cell [[ord::get_db] findMaster [choose_cell $nodes $x $y]]
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm X] connect $net
  foreach node $nodes { [lindex $node 2] connect $net }
  lappend ::tree_cells $inst
  list $x $y [$inst findITerm A]
}
set tree_cells {}
set tree_muxes {}
foreach domain [dict keys $resets] {
  lassign [dict get $resets $domain] second mux
  set nodes [lmap iterm [dict get $reset_loads $domain] { list {*}[load_place $iterm] $iterm }]
  set level 1
  while {[llength $nodes] > $reset_tree_fanout} {
    set index 0
    set nodes [lmap cluster [clusters $nodes] {
      set node [drive reset_tree_${domain}_${level}_$index $cluster]
      incr index
      set node
    }]
    incr level
  }
  lassign [drive reset_tree_${domain}_root $nodes] x y root_input
  $root_input connect [output_net $mux]
  dict set reset_levels $domain $level
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [list $mux $second] offset {1 2} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y + $offset * $row_height}]
  }
  lappend tree_muxes $mux
}

# KEPT CELLS
# The tree's cells and nets are kept from repair, which would otherwise buffer and size the reset
# anew. Legalization can still move them. The muxes keep only their output nets, because repair
# must still buffer the reset ports at their inputs.
foreach inst $tree_cells {
  $inst setDoNotTouch 1
  [output_net $inst] setDoNotTouch 1
}
foreach mux $tree_muxes { [output_net $mux] setDoNotTouch 1 }

# REPORT
# Loads, levels and cells of each tree, and its widest net.
set channel [open $reports/tree.txt w]
set widest 0
foreach domain [dict keys $resets] {
  set cells [dict create]
  foreach inst $tree_cells {
    if {![string match reset_tree_${domain}_* [$inst getName]]} continue
    dict incr cells [[$inst getMaster] getName]
    set fanout 0
    foreach iterm [[output_net $inst] getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
    set widest [expr {max($widest, $fanout)}]
  }
  set line [format "%s reset: %d loads, %d levels of buffers, %s" $domain [llength [dict get $reset_loads $domain]] \
    [dict get $reset_levels $domain] [join [lmap {cell count} $cells { string cat $count " " $cell }] {, }]]
  puts $line
  puts $channel $line
}
puts $channel "widest fanout $widest"
close $channel
if {$widest > $reset_tree_fanout} { error "reset tree: a node drives $widest loads, over $reset_tree_fanout" }

write_db $build/layout/3_2_reset.odb
