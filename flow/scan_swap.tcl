source flow/setup.tcl
source flow/scan_exceptions.tcl
read_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every plain flop becomes its scan twin of the same drive and name, with the same connections. SCE
# follows scan_en, and SCD is tied low until the chains are stitched, by one tie cell for each eight
# flops. The kit's pin counts differ, so each flop is made anew rather than swapped.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster sg13g2_tielo]
set swapped 0
set kept 0
set tie_net NULL
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni $flop_masters} continue
  if {[scan_exception [$inst getName]]} { incr kept; continue }
  if {$swapped % 8 == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / 8}]]
    set tie_net [odb::dbNet_create $block scan_tie_low_[expr {$swapped / 8}]]
    [$tie findITerm L_LO] connect $tie_net
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set flop [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [string map {sg13g2_d sg13g2_sd} $name]] $flop]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect $tie_net
  incr swapped
}
puts "scan flops $swapped, plain flops kept $kept"

# TEST ENABLE OF THE INFERRED CLOCK GATES
# Synthesis ties SCE of the clock gates that it infers low, through buffers of its own. SCE follows
# scan_en, so that every such gate is open on each shift edge of its group, while in capture it
# follows its functional enable like the gate in the functional mode. The root gates keep their
# group enables. Ties and buffers left without a load go.
proc unloaded_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return NULL }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set gates 0
set removed 0
set old_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[string match u_clk_rst.*.u_gate [string map {\\ {}} [$inst getName]]]} continue
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne "NULL"} {
    lappend old_nets [[$test_enable getNet] getName]
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr gates
}
set old_nets [lsort -unique $old_nets]
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [unloaded_driver $net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf_|tielo)} [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend old_nets [[$iterm getNet] getName] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "inferred clock gates $gates with SCE on scan_en, $removed ties and buffers removed"

write_db $build/layout/2_2_scan.odb
