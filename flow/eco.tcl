source flow/setup.tcl
source flow/scenes.tcl
read_stage 5_2_detail_route
set block [ord::get_db_block]
set reports $build/reports/5_3_eco
file mkdir $reports

# EXTRACTED PARASITICS
# The kit's rules hold one nominal model. Sign-off takes 1.12 times its capacitance at the slow
# corner and 0.88 times at the fast one, so the nominal extraction is scaled the same way.
proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::views/IHP_rcx_patterns.rules
  write_spef $stem.spef
  exec python3 scripts/handoff_spef.py $stem.spef $stem
}
set stem $build/layout/5_3_extracted
extract_corners $stem

# SCENES ON THE EXTRACTED WIRES
read_modes
read_spef -name slow ${stem}_slow.spef
read_spef -name fast ${stem}_fast.spef
foreach mode $timing_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries -spef slow
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries -spef fast
}
report_scenes $reports/before.txt
report_checks -path_delay max -scene func_slow -group_path_count 10 -format full_clock_expanded > $reports/setup_before.txt

# REPAIR
# Cells are sized and buffered on the extracted wires, with the routes of every other net kept.
# Cells that stay put are locked, so that legalization moves only new and resized ones.
set_wire_values
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# The capture registers' outputs leave the channel through its crowded mouth, and their routes
# can come out longer than the global routes that repair judged (340.7 fF in run r10).
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master location
    if {$master eq [[$inst getMaster] getName]} { $inst setPlacementStatus LOCKED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires, so the router draws it anew.
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}

# QUIET NETS DRAWN AT THE DEFAULT SPACING
# Where the router had to rip a net with a spacing rule up too often, it draws that part with the
# default rule (TAPER in the DEF). A quiet net with over quiet_taper_share of its wire so drawn is
# routed again here, among few nets in flux.
proc tapered_nets {} {
  set def $::build/layout/5_3_tapered.def
  write_def $def
  set found [exec python3 scripts/tapered_nets.py $def QUIET_SPACING $::quiet_taper_share]
  file delete $def
  return $found
}
set tapered [tapered_nets]
foreach {name share} $tapered {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the layout" }
  dict set touched $name $net
}
puts "ECO: [expr {[llength $tapered] / 2}] quiet nets drawn at the default spacing route again: $tapered"

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed cells new, resized or moved, [dict size $touched] nets to route again"
space_quiet_nets
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)
repair_antennas $antenna_diode -ratio_margin 30
detailed_route -output_drc $reports/drc.rpt -verbose 1 {*}$::env(DETAIL_ROUTE_ARGS)
check_antennas -report_file $reports/antenna.txt
puts "ECO: quiet nets still drawn at the default spacing: [tapered_nets]"
filler_placement $fill_cells
global_connect
check_placement

# TIMING AFTER THE ECO
extract_corners $stem
read_spef -name slow ${stem}_slow.spef
read_spef -name fast ${stem}_fast.spef
report_scenes $reports/after.txt
report_checks -path_delay max -scene func_slow -group_path_count 10 -format full_clock_expanded > $reports/setup_after.txt

write_db $build/layout/5_3_eco.odb
