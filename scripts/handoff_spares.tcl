# Spare cells of the final layout for metal-only changes, one a line with its group, master and place.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

set rows {}
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  set tied {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend tied [[$iterm getMTerm] getName] }
  }
  lappend rows [list $group [$inst getName] [$master getName] [expr {double([$box xMin]) / $unit}] \
    [expr {double([$box yMin]) / $unit}] [$inst getOrient] [join $tied ,]]
}
if {![llength $rows]} { puts "ERROR no spare cells in $::env(LAYOUT_DEF)"; exit 1 }

set channel [open $::env(SPARES) w]
puts $channel "# Written by scripts/handoff_spares.tcl from [file tail $::env(LAYOUT_DEF)]."
puts $channel [format "# %d spare cells of %.0f um2 in %d groups. Every input is tied: SET_B high, all others low." \
  [llength $rows] $area [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]]]
puts $channel "# The outputs are open. Place is the lower left corner in um."
puts $channel [format "# %-5s  %-22s  %-16s  %9s  %9s  %-6s  %s" group instance master x y orient "tied inputs"]
foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $rows]] {
  lassign $row group name master x y orient tied
  puts $channel [format "  %-5d  %-22s  %-16s  %9.2f  %9.2f  %-6s  %s" $group $name $master $x $y $orient $tied]
}
close $channel
puts [format "wrote %s: %d spare cells, %.0f um2" $::env(SPARES) [llength $rows] $area]
