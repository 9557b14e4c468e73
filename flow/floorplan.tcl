source flow/setup.tcl
source flow/straps.tcl
source flow/macro_rows.tcl
read_verilog $::env(NETLIST)
link_design ocmp
set block [ord::get_db_block]

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] in $flop_masters} { incr flops }
  }
}

# OUTLINE
# The core follows the netlist: the synthesized area with the scan swap, grown by the tree, repair
# and hold buffers as a routed layout measured them, and the spare cells on top, held with the
# macros at the target utilization in a 3:2 rectangle on the site and row grid.
set site_width 0.48
set row_height 3.78
set logic_area [expr {($cell_area + $scan_swap_area * $flops) * (1.0 + $tree_and_repair)}]
set spare_area [expr {$spare_share * $logic_area}]
set routed_area [expr {$logic_area + $spare_area}]
set core_area [expr {($routed_area + $macro_area) / $target_utilization}]
set core_width [expr {$site_width * ceil(sqrt($aspect_ratio * $core_area) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $aspect_ratio / $row_height)}]
puts [format "routed cells expected %.0f um2, of which spares %.0f um2" $routed_area $spare_area]

# The chip's pin map and supply taps stand on the outline of release 1.2. The block keeps it for as
# long as the routed utilization expected on it stays within the specification's band.
lassign $chip_core chip_width chip_height
set chip_utilization [expr {($routed_area + $macro_area) / ($chip_width * $chip_height)}]
puts [format "netlist's core %.2f x %.2f um; on the chip's core %.2f x %.2f um the routed utilization is %.2f%%" \
  $core_width $core_height $chip_width $chip_height [expr {100.0 * $chip_utilization}]]
lassign $utilization_limits low high
if {$chip_utilization < $low || $chip_utilization > $high} {
  error "the netlist no longer fits the chip's outline at [format %.2f%% [expr {100.0 * $chip_utilization}]]"
}
set core_width $chip_width
set core_height $chip_height

# CHANNELS
# Each corner's edge and middle rows face each other across a channel that its nets leave through the
# mouth on Metal3 and Metal5 at a 0.42 um pitch. The channel is high enough for those nets to fill at
# most the channel fill of the tracks that the router leaves after its layer adjustments, less the
# Metal5 straps, and for the cells wired straight to the macros' pins (capture registers, address and
# data drivers) at half density.
proc adjustment {layer} {
  set number [string trimleft $layer Metal]
  foreach {layers value} $::routing_adjustments {
    lassign [split $layers -] low high
    if {$high eq ""} { set high $low }
    if {$number >= [string trimleft $low Metal] && $number <= [string trimleft $high Metal]} { return $value }
  }
  return 0.0
}
set channel_tracks [expr {(1.0 - [adjustment Metal3]) + (1.0 - [adjustment Metal5]) * (1.0 - $strap_share)}]

proc channel_load {macros} {
  set nets {}
  set cells {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied || [$net getName] in $nets} continue
      lappend nets [$net getName]
      if {[llength [$net getITerms]] > 4} continue
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} { lappend cells [$other getInst] }
      }
    }
  }
  set area 0.0
  foreach cell [lsort -unique $cells] {
    set area [expr {$area + [microns [[$cell getMaster] getWidth]] * [microns [[$cell getMaster] getHeight]]}]
  }
  list [llength $nets] $area
}

set macros [sram_instances]
if {[llength $macros] != 12} { error "expected 12 macros of $sram_master, found [llength $macros]" }
set macro_width [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
foreach inst $macros { set row([$inst getName]) [macro_row [$inst getName]] }

foreach corner {south north} {
  set channel($corner) 0.0
  foreach side {west east} {
    set pair {}
    foreach inst $macros {
      lassign $row([$inst getName]) kind inst_side
      lassign [dict get $macro_rows $kind] inst_corner inst_row
      if {$inst_side eq $side && $inst_corner eq $corner && $inst_row in {edge middle}} { lappend pair $inst }
    }
    lassign [channel_load $pair] nets area
    set for_tracks [expr {$nets * 0.42 / ($channel_fill * $channel_tracks)}]
    set for_cells [expr {$area / (0.5 * $macro_width)}]
    set height [expr {$row_height * ceil(max($for_tracks, $for_cells) / $row_height)}]
    puts "channel $corner $side: $nets nets need [format %.1f $for_tracks] um, [format %.0f $area] um2 of cells need [format %.1f $for_cells] um"
    set channel($corner) [expr {max($channel($corner), $height)}]
  }
}

# Back to back, the middle and inner rows keep two rows apart for the macro edges.
set back_gap [expr {2 * $row_height}]
set stack_height [expr {3 * $macro_height + $back_gap}]
set band [expr {$core_height - 2 * $stack_height - $channel(south) - $channel(north)}]
set column [expr {$core_width - 2 * $macro_width}]
puts "cells [format %.0f $cell_area] um2, $flops flops, macros [format %.0f $macro_area] um2"
puts "core [format %.2f $core_width] x [format %.2f $core_height] um, band [format %.0f $band] um, column [format %.0f $column] um"
if {$band < 250.0 || $column < 300.0} {
  error "the core leaves a band of [format %.0f $band] um and a column of [format %.0f $column] um"
}

set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "die %.2f x %.2f um, %.0f um2; expected routed utilization %.1f%%" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

# TRACKS
# The kit's cells sit on a 0.48 um by 0.42 um grid, which the tracks of the lower layers follow.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $signal_layers -]

# MACROS
set west $die_margin
set east [expr {$die_margin + $core_width - $macro_width}]
set bottom $die_margin
set top [expr {$die_margin + $core_height}]
set row_y(south,edge) $bottom
set row_y(south,middle) [expr {$bottom + $macro_height + $channel(south)}]
set row_y(south,inner) [expr {$bottom + 2 * $macro_height + $channel(south) + $back_gap}]
set row_y(north,edge) [expr {$top - $macro_height}]
set row_y(north,middle) [expr {$top - 2 * $macro_height - $channel(north)}]
set row_y(north,inner) [expr {$top - 3 * $macro_height - $channel(north) - $back_gap}]
foreach inst $macros {
  lassign $row([$inst getName]) kind side
  lassign [dict get $macro_rows $kind] corner place orientation
  set x [expr {$side eq "west" ? $west : $east}]
  place_macro -macro_name [$inst getName] -location [list $x $row_y($corner,$place)] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ROWS AND BLOCKAGES
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
set south_inner [expr {$row_y(south,inner) + $macro_height}]
set north_inner $row_y(north,inner)
foreach x [list $west $east] {
  foreach y [list [expr {$row_y(south,middle) + $macro_height}] [expr {$north_inner + $macro_height}]] {
    create_blockage -region [list $x $y [expr {$x + $macro_width}] [expr {$y + $back_gap}]]
  }
}
# The placer is held to half density at each channel mouth, so that the buses leaving the channel
# find free tracks.
set mouth 60.0
foreach corner {south north} y0 [list [expr {$bottom + $macro_height}] [expr {$top - $macro_height - $channel(north)}]] {
  set y1 [expr {$y0 + $channel($corner)}]
  foreach x [list [expr {$west + $macro_width}] $east] {
    create_blockage -region [list [expr {$x - $mouth}] $y0 [expr {$x + $mouth}] $y1] -max_density 50
  }
}

# The column's edges beside each macro stack, and a little past the stack into the band, are held
# to 40% density. Nets from the channels turn round the inner corners of the stacks there and
# run along the stacks to the band, and the first global route overflowed on those edges.
set edge_strip 60.0
foreach {y0 y1} [list $bottom [expr {$south_inner + $edge_strip}] [expr {$north_inner - $edge_strip}] $top] {
  create_blockage -region [list [expr {$west + $macro_width}] $y0 [expr {$west + $macro_width + $edge_strip}] $y1] -max_density 40
  create_blockage -region [list [expr {$east - $edge_strip}] $y0 $east $y1] -max_density 40
}

# The clock stage puts the root gates, their enable registers, the stagger counter and the APB clock
# mux at the die centre, and every tree and macro clock chain starts there, so the placer leaves most
# of that area to their pins and wires.
set centre_x [expr {0.5 * $die_width}]
set centre_y [expr {0.5 * $die_height}]
create_blockage -region [list [expr {$centre_x - 80.0}] [expr {$centre_y - 30.0}] [expr {$centre_x + 80.0}] [expr {$centre_y + 30.0}]] \
  -max_density 30

# Global placement keeps out of the channels, which it filled with logic of the band (an inversion
# lane, the AXI master) whose nets then crowded the mouths. The blockage is soft, because a partial
# one also binds legalization, which then pushed the capture registers out of the channel.
foreach corner {south north} y0 [list [expr {$bottom + $macro_height}] [expr {$top - $macro_height - $channel(north)}]] {
  set y1 [expr {$y0 + $channel($corner)}]
  foreach x0 [list $west [expr {$east + $mouth}]] {
    create_blockage -region [list $x0 $y0 [expr {$x0 + $macro_width - $mouth}] $y1] -soft
  }
}

# ROUTING KEEP-OUTS
# The die margins beside the macro stacks are kept free of signal routes. Their few vertical tracks
# were the short way round the stacks between the channels and the band, and most of the global
# route's overflow lay there. Every channel net now leaves through its mouth, as the channel height
# assumes.
set tech [ord::get_db_tech]
foreach layer {Metal2 Metal3 Metal4} {
  foreach {x0 x1} [list 0 $die_margin [expr {$die_width - $die_margin}] $die_width] {
    foreach {y0 y1} [list 0 $south_inner $north_inner $die_height] {
      odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
  }
}

# PINS
# Pixels enter on the west and codes leave on the east, both across the band. AXI and APB use the
# south end of the central column, sense, test and TAP its north end, and clk its centre line.
# Every other signal pin keeps the edge, layer, shape and order along the edge that release 1.1's
# LEF gives it, so that the chip's pin map holds while the outline follows the cells. An edge's pins
# keep their spacing there and start on the first track of their region. Where the region is now
# shorter than their span, the spacing shrinks in proportion to 95% of the region, and pins on one
# layer stay at least two tracks apart.
set band_low [expr {$south_inner + 20.0}]
set band_high [expr {$north_inner - 20.0}]
set column_low [expr {$west + $macro_width + 20.0}]
set column_high [expr {$east - 20.0}]
proc reference_pins {path} {
  set channel [open $path]
  set pins {}
  set name ""
  while {[gets $channel line] >= 0} {
    set words [string map {; {}} $line]
    switch -- [lindex $words 0] {
      SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
      PIN { set name [lindex $words 1]; set use ""; set layer "" }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT { if {$name ne "" && $use eq "SIGNAL" && ![dict exists $pins $name]} { dict set pins $name [list $layer {*}[lrange $words 1 4]] } }
      END { if {[lindex $words 1] eq $name} { set name "" } }
    }
  }
  close $channel
  return [list $size $pins]
}
lassign [reference_pins $pin_reference] reference_size reference
lassign $reference_size reference_width reference_height
set region [dict create west [list $band_low $band_high 0.42] east [list $band_low $band_high 0.42] \
                        south [list $column_low $column_high 0.48] north [list $column_low $column_high 0.48]]
foreach side {west east south north} { set along($side) {} }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  if {![dict exists $reference $name]} { error "port $name has no pin in $pin_reference" }
  lassign [dict get $reference $name] layer x1 y1 x2 y2
  set side [expr {$x1 <= 0.001 ? "west" : $x2 >= $reference_width - 0.001 ? "east" : $y1 <= 0.001 ? "south" : "north"}]
  set centre [expr {$side in {west east} ? 0.5 * ($y1 + $y2) : 0.5 * ($x1 + $x2)}]
  lappend along($side) [list $centre $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
place_pin -pin_name clk -layer Metal4 -location [list [expr {0.5 * $die_width}] $die_height] -force_to_die_boundary
foreach side {west east south north} {
  lassign [dict get $region $side] low high pitch
  set along($side) [lsort -real -index 0 $along($side)]
  set first [lindex $along($side) 0 0]
  set span [expr {[lindex $along($side) end 0] - $first}]
  set start [expr {$pitch * ceil($low / $pitch - 1e-6)}]
  set scale [expr {$span > $high - $start ? 0.95 * ($high - $start) / $span : 1.0}]
  array unset last
  set last_centre ""
  foreach pin $along($side) {
    lassign $pin centre name layer width height
    # Pins that share a place in the reference share it here too, and the next place is at least
    # one track further, so that the order along the edge holds.
    if {$centre != $last_centre} {
      set place [expr {$start + $pitch * round(($centre - $first) * $scale / $pitch)}]
      if {$last_centre ne "" && $place < $last_place + $pitch} { set place [expr {$last_place + $pitch}] }
      foreach other [lmap item $along($side) { if {[lindex $item 0] == $centre} { lindex $item 2 } else continue }] {
        if {[info exists last($other)] && $place < $last($other) + 2 * $pitch} { set place [expr {$last($other) + 2 * $pitch}] }
      }
      set last_centre $centre
      set last_place $place
    }
    set last($layer) $place
    if {$place > $high} { error "pin $name at [format %.2f $place] um leaves its $side region, which ends at [format %.2f $high] um" }
    set location [dict get [dict create west [list 0 $place] east [list $die_width $place] \
                                        south [list $place 0] north [list $place $die_height]] $side]
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
  }
  puts [format "%s pins: %d from %.2f um, spacing scaled by %.3f, region %.2f to %.2f um" $side [llength $along($side)] $start $scale $low $high]
}

write_db $build/layout/2_1_floorplan.odb
