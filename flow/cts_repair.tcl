source flow/setup.tcl
source flow/scenes.tcl
read_stage 4_1_cts
define_scenes
set_wire_values
set block [ord::get_db_block]
set reports $build/reports/4_2_cts_repair
file mkdir $reports

# TIMING WITH THE TREE
# Port budgets now count from the registers' mean clock arrival, so every mode's constraints are
# read again with the tree built.
estimate_parasitics -placement
report_scenes $reports/before.txt

# SETUP AND HOLD AT BOTH CORNERS
# Hold is repaired to a margin, because SRAM inputs lost it between the tree and the routed,
# extracted layout.
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [lmap inst [$block getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# HOLD CELLS
set cell_area 0.0
set hold_area 0.0
set known [dict create]
foreach name $before { dict set known $name 1 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $known [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set line [format "hold cells %.0f um2 of %.0f um2 cell area (%.2f%%)" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
puts $line

estimate_parasitics -placement
report_scenes $reports/after.txt
set channel [open $reports/after.txt a]
puts $channel $line
close $channel
report_clock_skew > $reports/skew.txt
report_checks -path_delay max -scene func_slow -group_path_count 10 -format full_clock_expanded > $reports/setup_func_slow.txt
report_checks -path_delay min -scene func_fast -group_path_count 10 -format full_clock_expanded > $reports/hold_func_fast.txt

write_db $build/layout/4_2_cts_repair.odb
