set check utilization
source scripts/read_layout.tcl

# The core is sized for the specification's 53% on the routed layout, from the synthesized area, the
# scan swap and an allowance for the tree, repair and hold buffers measured on routed runs. Half a
# point either way is about 2% of the cell area, so a layout outside the band was sized on a wrong
# allowance and the outline must be derived again.
set target_pct 53.0
set band_pct {52.5 53.5}

# AREAS
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { give_up "the layout has no core area" }
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed [routed_share]

puts [format "cells %d, %.0f um2; macros %d, %.0f um2; core %.0f um2; routed nets %.1f%%" \
  $cells $cell_area $macros $macro_area $core_area [expr {100.0 * $routed}]]
puts [format "FIGURE utilization_pct %.2f" $utilization_pct]

lassign $band_pct low high
set verdict PASS
if {$routed < 0.99} {
  puts "ERROR the layout is not routed, and utilization is judged on the routed layout"
  set verdict FAIL
}
if {$utilization_pct < $low || $utilization_pct > $high} { set verdict FAIL }
puts [format "%s utilization: %.2f%% against the specification's %.1f%% (band %.1f%% to %.1f%%)" \
  $verdict $utilization_pct $target_pct $low $high]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
