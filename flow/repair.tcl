source flow/setup.tcl
read_stage 3_1_spares
read_sdc $::env(SDC)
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

# SRAM CAPTURE REGISTERS
# Each A_DOUT bus is captured in registers that stand at the macro's pins, since the read takes
# three quarters of the period and the macro drives its pins weakly. The placer pulls them towards
# their loads and puts buffers or inverter pairs ahead of them, so registers, buffers and inverters
# are put back in the channel beside each pin before legalization.
set pin_gap [dbu 4.0]
set moved 0
foreach macro [sram_instances] {
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set below [expr {[$pin yCenter] < [$macro_box yCenter]}]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {![$load isInputSignal] || $cell eq $macro} continue
        if {$master ni $scan_masters && ![regexp {^sg13g2_(buf|inv)_} $master]} continue
        set height [[$cell getMaster] getHeight]
        set y [expr {$below ? [$macro_box yMin] - $pin_gap - $height : [$macro_box yMax] + $pin_gap}]
        $cell setLocation [expr {[$pin xCenter] - [[$cell getMaster] getWidth] / 2}] $y
        incr moved
        if {[string match sg13g2_buf_* $master]} { lappend nets [[$cell findITerm X] getNet] }
        if {[string match sg13g2_inv_* $master]} { lappend nets [[$cell findITerm Y] getNet] }
      }
    }
  }
}
puts "SRAM capture registers and their buffers moved to the pins: $moved"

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

write_db $build/layout/3_2_place.odb
write_def $build/layout/ocmp_placed.def
write_verilog $build/layout/ocmp_placed.v
