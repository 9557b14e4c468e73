source flow/setup.tcl
source flow/straps.tcl
read_stage 2_2_scan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, with offsets to strap centres. The feed straps stand at one
# sixth, one half and five sixths of the die's width, where the chip's taps land. The other TopMetal1
# straps stand on every fifteenth of the width, which keeps them 80 um clear of the feeds.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set feed_pitch [expr {0.01 * round($die_width / 3.0 / 0.01)}]
set feed_offset [expr {0.01 * round(($die_width / 6.0 - $core_x - 0.5 * ($feed_width + $feed_spacing)) / 0.01)}]
set top_pitch [expr {0.01 * round($die_width / 15.0 / 0.01)}]
set top_offset [expr {0.01 * round(($top_pitch - $core_x - 0.5 * ($top_width + $feed_spacing)) / 0.01)}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -spacing $feed_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $feed_width -pitch $feed_pitch -offset $feed_offset \
  -spacing $feed_spacing -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The Metal5 straps form a grid of their own, because the rails below run the same way and the grid
# builder takes the areas between parallel straps for unconnected channels. The first VDD rail lies
# one row above the core's edge.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $row_height \
  -spacing [expr {0.5 * $strap_pitch - $strap_width}]
add_pdn_stripe -grid straps -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -spacing $feed_spacing
add_pdn_stripe -grid straps -layer TopMetal1 -width $feed_width -pitch $feed_pitch -offset $feed_offset \
  -spacing $feed_spacing -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM GRID
# The core's Metal5 straps run on across the macros and cross their VDD!, VDDARRAY! and VSS! pins,
# which stand upright on Metal4.
define_pdn_grid -name sram -macro -cells $sram_master -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# STACKED CUTS UNDER THE STRAP VIAS
# Where a Metal5 strap lies on a rail of its own net, the core grid's stack from the rail and the
# strap grid's via both put TopVia1 cuts at the crossing. Where the two arrays are out of step (at
# the top row), their cuts overlap and break the cut rules, so the smaller array goes; the larger
# one carries the same connection.
foreach name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via5_6_* [[$box getBlockVia] getName]]} { lappend vias $box }
    }
  }
  set covered {}
  foreach box $vias {
    foreach other $vias {
      if {$other ne $box && [$box xMin] >= [$other xMin] && [$box xMax] <= [$other xMax]
          && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] && [$box getDY] < [$other getDY]} {
        lappend covered $box
        break
      }
    }
  }
  foreach box $covered { odb::dbSBox_destroy $box }
  puts "$name: [llength $covered] TopVia1 arrays inside larger ones removed"
}

# FEED PINS
# Six TopMetal1 pins a net, where the feed straps meet the north and south edges.
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set die_top [$die yMax]
set pin_depth [dbu 10.0]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  if {[llength [$bterm getBPins]]} { error "$name already has pins" }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_layer || [$box getDY] < $die_top} continue
      foreach {low high} [list 0 $pin_depth [expr {$die_top - $pin_depth}] $die_top] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer [$box xMin] $low [$box xMax] $high
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins != 6} { error "$name has $pins feed pins, not 6" }
}

write_db $build/layout/2_3_grid.odb
