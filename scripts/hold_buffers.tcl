set check hold_buffers
source scripts/read_layout.tcl

set limit_pct 8.0

# HOLD CELLS
# Hold repair names every cell it adds hold<N>, whatever its master. Synthesis uses no delay cell, so
# a delay cell that drives a data net is counted too. Delay cells on clock nets belong to the tree's
# SRAM clock offset and are reported apart.
set hold_name {^hold[0-9]+$}
set delay_masters {sg13g2_dlygate*}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set cell_area 0.0
set hold_area 0.0
set tree_area 0.0
set by_name 0
set by_master 0
set tree_cells 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  set named [regexp $hold_name [$inst getName]]
  set delay [string match $delay_masters [$master getName]]
  if {!$named && $delay} {
    set net [output_net $inst]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr tree_cells
      set tree_area [expr {$tree_area + $area}]
      continue
    }
    incr by_master
  } elseif {!$named} {
    continue
  }
  if {$named} { incr by_name }
  set hold_area [expr {$hold_area + $area}]
  dict incr hold_masters [$master getName]
}
if {$cell_area <= 0} { give_up "the layout has no standard cells" }
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set routed [routed_share]

puts [format "hold cells %d (%d named by hold repair, %d other delay cells on data nets), %.0f um2 of %.0f um2 of cells" \
  [expr {$by_name + $by_master}] $by_name $by_master $hold_area $cell_area]
puts [format "delay cells in the clock tree %d, %.0f um2 (%.2f%%), not counted" $tree_cells $tree_area [expr {100.0 * $tree_area / $cell_area}]]
dict for {name count} $hold_masters { puts "  $name $count" }
puts [format "FIGURE hold_buffer_pct %.2f" $hold_pct]

set verdict [expr {$hold_pct < $limit_pct ? "PASS" : "FAIL"}]
if {$routed < 0.99} {
  puts "ERROR the layout is not routed, and the last hold repair runs on the routed layout"
  set verdict FAIL
}
puts [format "%s hold_buffers: %.2f%% of the cell area (limit under %.0f%%)" $verdict $hold_pct $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
