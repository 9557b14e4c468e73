source flow/setup.tcl
read_stage $::env(STAGE)
set block [ord::get_db_block]
set faults {}

# MACROS
# Every SRAM is fixed, R0 or MX, on the manufacturing grid, inside the core, flush with its west or
# east edge, and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [sram_instances] {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni $macro_orientations} { lappend faults "$name is turned [$inst getOrient]" }
  if {$x0 % $grid || $y0 % $grid} { lappend faults "$name is off the manufacturing grid" }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} { lappend faults "$name leaves the core" }
  if {$x0 != [$core xMin] && $x1 != [$core xMax]} { lappend faults "$name is not flush with the west or east core edge" }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name overlaps $other_name" }
  }
  lappend boxes [list $name $x0 $y0 $x1 $y1]
}
if {[llength $boxes] != 12} { lappend faults "[llength $boxes] SRAMs, not 12" }

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and each net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
# Cells of a global placement stand off the rows, so there only the grid and the macros are traced.
set legal [expr {$::env(STAGE) ne "3_1_global"}]
foreach net {VDD VSS} {
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options -error_file $build/reports/$::env(STAGE)/grid_$net.txt} message]} {
    lappend faults "$net grid: $message"
  }
}

if {[llength [lrange $faults 0 20]]} { error "layout checks failed:\n[join [lrange $faults 0 20] \n]" }
puts "layout checks: 12 SRAMs legal, every supply pin connected, VDD and VSS grids whole"
