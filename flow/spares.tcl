source flow/setup.tcl
read_stage 3_1_global
set block [ord::get_db_block]
set db [ord::get_db]

# NUMBER OF GROUPS
# The floorplan sized the core for the spare share of the routed cell area, so the groups take that
# share of what the core holds for cells at the target utilization.
proc area_of {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [sram_instances] { set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}] }
set cell_room [expr {$target_utilization * [microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set spare_area [expr {$spare_share / (1.0 + $spare_share) * $cell_room}]

# Each tie cell holds eight inputs at most, the kit's fanout limit. A spare flop is held in reset
# with its clock tied low, so it is no clock sink and takes no part in scan.
set tie_inputs(low) {}
set tie_inputs(high) {}
foreach name $spare_group {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no spare master $name" }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    lappend tie_inputs([expr {[$mterm getName] eq "SET_B" ? "high" : "low"}]) [$mterm getName]
  }
}
set ties(low) [expr {int(ceil([llength $tie_inputs(low)] / 8.0))}]
set ties(high) [expr {int(ceil([llength $tie_inputs(high)] / 8.0))}]
set group_area [expr {$ties(low) * [area_of [$db findMaster sg13g2_tielo]] + $ties(high) * [area_of [$db findMaster sg13g2_tiehi]]}]
foreach name $spare_group { set group_area [expr {$group_area + [area_of [$db findMaster $name]]}] }
set wanted [expr {max(1, round($spare_area / $group_area))}]

# LATTICE OVER THE LOGIC AREA
# The logic area is the band and the central column: the core without each corner's macro stack and
# its channel, less a margin. The lattice pitch shrinks until it gives at least the wanted groups.
set margin [dbu 20.0]
set corners {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  set key [expr {[$box xCenter] < [$core xCenter] ? "west" : "east"}],[expr {[$box yCenter] < [$core yCenter] ? "south" : "north"}]
  if {![dict exists $corners $key]} { dict set corners $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  lassign [dict get $corners $key] x0 y0 x1 y1
  dict set corners $key [list [expr {min($x0, [$box xMin]) - $margin}] [expr {min($y0, [$box yMin]) - $margin}] \
                              [expr {max($x1, [$box xMax]) + $margin}] [expr {max($y1, [$box yMax]) + $margin}]]
}
proc lattice {pitch} {
  set points {}
  set core [[ord::get_db_block] getCoreArea]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] - $pitch / 4} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - $pitch / 4} {set x [expr {$x + $pitch}]} {
      set free 1
      dict for {key box} $::corners {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set free 0; break }
      }
      if {$free} { lappend points [list [expr {round($x)}] [expr {round($y)}]] }
    }
  }
  return $points
}
set logic_area [expr {double([$core dx]) * [$core dy]}]
dict for {key box} $corners {
  lassign $box x0 y0 x1 y1
  set logic_area [expr {$logic_area - double($x1 - $x0) * ($y1 - $y0)}]
}
set pitch [expr {sqrt($logic_area / $wanted)}]
while {[llength [set points [lattice $pitch]]] < $wanted} { set pitch [expr {0.98 * $pitch}] }

# GROUPS
# A group stands on two rows at its lattice point, and the next stage's legalization makes room for
# it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_masters [dict create low [$db findMaster sg13g2_tielo] high [$db findMaster sg13g2_tiehi]]
set tie_pins [dict create low L_LO high L_HI]
set spares 0
set group 0
foreach point $points {
  lassign $point px py
  set y [expr {[$core yMin] + $row_height * (($py - [$core yMin]) / $row_height)}]
  set cells {}
  set tie_nets {}
  foreach name $spare_group {
    set cell [odb::dbInst_create $block [$db findMaster $name] spare_${group}_[llength $cells]]
    lappend cells $cell
  }
  foreach level {low high} {
    set count 0
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        set wanted_level [expr {[[$iterm getMTerm] getName] eq "SET_B" ? "high" : "low"}]
        if {$wanted_level ne $level} continue
        if {$count % 8 == 0} {
          set tie [odb::dbInst_create $block [dict get $tie_masters $level] spare_${group}_tie_${level}_[expr {$count / 8}]]
          set net [odb::dbNet_create $block spare_${group}_${level}_[expr {$count / 8}]]
          [$tie findITerm [dict get $tie_pins $level]] connect $net
          lappend tie_nets $net
          lappend cells $tie
        }
        $iterm connect $net
        incr count
      }
    }
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  set row_width 0
  foreach cell $cells { set row_width [expr {$row_width + [[$cell getMaster] getWidth]}] }
  set x [expr {$px - $row_width / 4}]
  set offset 0
  set row 0
  foreach cell $cells {
    if {$row == 0 && $offset >= $row_width / 2} { set row 1; set offset 0 }
    $cell setLocation [expr {round($x + $offset)}] [expr {round($y + $row * $row_height)}]
    $cell setPlacementStatus PLACED
    if {![string match sg13g2_sdf* [[$cell getMaster] getName]]} { $cell setDoNotTouch 1 }
    set offset [expr {$offset + [[$cell getMaster] getWidth]}]
    incr spares
  }
  incr group
}

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { set area [expr {$area + [area_of [$inst getMaster]]}] }
}
puts [format "spare groups %d at a pitch of %.0f um, %d cells, %.0f um2 against %.0f um2 wanted" \
  $group [microns $pitch] $spares $area $spare_area]

write_db $build/layout/3_1_spares.odb
