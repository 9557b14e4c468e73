source flow/setup.tcl
source flow/scenes.tcl
read_stage 3_2_reset
define_scenes 0 slow
set_wire_values

# ROWS WHOSE N-WELL FACES A MACRO
# A row that ends 2.2 um from a macro and turns its n-well towards it leaves too little p-well
# between the two wells (NW.b1 at a tie cell below the north edge macros), so such rows stay empty
# along the macro.
set block [ord::get_db_block]
foreach macro [sram_instances] {
  set macro_box [$macro getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$macro_box xMin] || [$box xMin] >= [$macro_box xMax]} continue
    set below [expr {[$macro_box yMin] - [$box yMax]}]
    set above [expr {[$box yMin] - [$macro_box yMax]}]
    set facing [expr {($below >= 0 && $below < [dbu 4.0] && [$row getOrient] eq "R0")
                   || ($above >= 0 && $above < [dbu 4.0] && [$row getOrient] eq "MX")}]
    if {!$facing} continue
    create_blockage -region [list [microns [expr {max([$box xMin], [$macro_box xMin])}]] [microns [$box yMin]] \
                                  [microns [expr {min([$box xMax], [$macro_box xMax])}]] [microns [$box yMax]]]
    puts "row [$row getName] kept empty along [$macro getName]"
  }
}

# REPAIR AND LEGALIZATION
# scan_en is held by case analysis in every timing mode but still fans out to every scan flop, so its
# net is buffered with the others.
# Every port that switches gets a buffer of its own. The inputs held by case analysis in the
# functional constraints are left out by buffer_ports, so they get theirs by hand.
buffer_ports
foreach port {test_mode scan_en} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
# Later repair can take a port buffer out as redundant (pix_data[33] in run r09), so each buffer on a
# port's net is kept from it.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk apb_pclk tap_tck}} continue
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { [$iterm getInst] setDoNotTouch 1 }
  }
}
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Legalization moves cells of the update lane's square-root chain far enough to stretch its nets,
# so setup is repaired on the legal placement and legalized once more.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

file mkdir $build/reports/3_2_place
estimate_parasitics -placement
report_scenes $build/reports/3_2_place/scenes.txt

write_db $build/layout/3_2_place.odb
write_def $build/layout/ocmp_placed.def
write_verilog $build/layout/ocmp_placed.v
