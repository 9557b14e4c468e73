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

write_db $build/layout/2_2_scan.odb
