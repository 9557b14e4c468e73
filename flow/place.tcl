source flow/setup.tcl
source flow/scenes.tcl
read_stage 2_3_grid
define_scenes 0 slow
set_wire_values

# GLOBAL PLACEMENT
# The core is half empty by design, so the placer spreads to a density a little above the cells'
# own share of the rows outside the channels (about 0.40) and keeps the rest for the tree, repair
# and routing. At 0.55 it packed the logic into the middle of the band and the column and left their
# ends empty, and the global route overflowed in the packed middle.
global_placement -timing_driven -density 0.45

# SRAM CAPTURE REGISTERS
# Each A_DOUT bus is captured in registers that stand at the macro's pins, since the read takes
# three quarters of the period and the macro drives its pins weakly. The placer pulls them towards
# their loads and puts buffers or inverter pairs ahead of them, so registers, buffers and inverters
# are put back in the channel beside each pin, where the reset tree finds them.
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

file mkdir $build/reports/3_1_global
estimate_parasitics -placement
report_scenes $build/reports/3_1_global/scenes.txt

write_db $build/layout/3_1_global.odb
