set check area_by_class
source scripts/read_layout.tcl
source scripts/cell_classes.tcl
classify_cells

proc value {dictionary key {default 0.0}} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

# SUMS BY CLASS AND UNIT
foreach sums {cells areas unit_cells unit_areas} { set $sums [dict create] }
set fill_cells 0
set fill_area 0.0
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if {[physical_only $master]} {
    incr fill_cells
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set name [$inst getName]
  set class $cell_class($name)
  dict incr cells $class
  dict set areas $class [expr {[value $areas $class] + $area}]
  if {$class eq "srams"} continue
  incr total_cells
  set total_area [expr {$total_area + $area}]
  if {$class in {logic registers}} {
    set key [list $cell_unit($name) $class]
    dict incr unit_cells $key
    dict set unit_areas $key [expr {[value $unit_areas $key] + $area}]
  }
  if {$class eq "reset"} { dict incr reset_origins [dict get $class_labels $reset_origin($name)] }
  if {$class eq "other"} { lappend others [plain_name $inst] }
}
if {$total_area <= 0} { give_up "the layout has no standard cells" }

# REPORT
proc row {label cells area} {
  puts [format "%-42s %7d %12.0f %7.2f%%" $label $cells $area [expr {100.0 * $area / $::total_area}]]
}
puts [format "standard cells of %s" $layout]
puts [format "%-42s %7s %12s %8s" class cells "area um2" share]
dict for {class label} $class_labels {
  if {$class eq "srams" || ![dict exists $cells $class]} continue
  row $label [dict get $cells $class] [dict get $areas $class]
}
row "standard cells" $total_cells $total_area
puts [format "%-42s %7d %12.0f (left out)" "fill and decap" $fill_cells $fill_area]
puts [format "%-42s %7d %12.0f (left out)" "SRAM macros" [value $cells srams 0] [value $areas srams]]

puts ""
puts [format "%-24s %7s %12s %7s %12s %12s" unit logic "area um2" regs "area um2" "total um2"]
set units [lsort -unique [lmap key [dict keys $unit_cells] { lindex $key 0 }]]
foreach unit $units {
  set logic_area [value $unit_areas [list $unit logic]]
  set register_area [value $unit_areas [list $unit registers]]
  puts [format "%-24s %7d %12.0f %7d %12.0f %12.0f" $unit [value $unit_cells [list $unit logic] 0] $logic_area \
    [value $unit_cells [list $unit registers] 0] $register_area [expr {$logic_area + $register_area}]]
}

if {[info exists reset_origins]} {
  puts ""
  puts "reset buffers by the step that added them:"
  dict for {origin count} $reset_origins { puts [format "  %-40s %5d" $origin $count] }
}
if {[info exists others]} { puts "other cells: [lrange $others 0 19]" }
puts [format "FIGURE standard_cell_area_um2 %.1f" $total_area]
