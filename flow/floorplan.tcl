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
# The outline was derived once, at the freeze, from run r07's routed areas, and stays fixed so that
# the feed points and the chip's taps stay put. The estimate below is only printed beside it: the
# routed cell area is the synthesized area, the scan swap, then the tree, repair and hold buffers.
lassign $core_outline core_width core_height
set routed_area [expr {($cell_area + $scan_swap_area * $flops) * (1.0 + $tree_and_repair)}]
set site_width 0.48
set row_height 3.78
set core_area [expr {($routed_area + $macro_area) / $target_utilization}]
set derived_width [expr {$site_width * ceil(sqrt($aspect_ratio * $core_area) / $site_width)}]
set derived_height [expr {$row_height * round($derived_width / $aspect_ratio / $row_height)}]
puts [format "outline at %.0f%% from this netlist: core %.2f x %.2f um" \
  [expr {100.0 * $target_utilization}] $derived_width $derived_height]

# CHANNELS
# Each corner's edge and middle rows face each other across a channel that its nets leave through the
# mouth on Metal3 and Metal5 at a 0.42 um pitch. The channel is high enough for those nets to fill at
# most the channel fill of the tracks left beside the Metal5 straps, and for the cells wired straight
# to the macros' pins (capture registers, address and data drivers) at half density.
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
    set for_tracks [expr {$nets * 0.42 / ($channel_fill * (2.0 - $strap_share))}]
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

# PINS
# Pixels enter on the west and codes leave on the east, both across the band. AXI and APB use the
# south end of the central column, sense, test and TAP its north end, and clk its centre line.
set band_low [expr {$south_inner + 20.0}]
set band_high [expr {$north_inner - 20.0}]
set column_low [expr {$west + $macro_width + 20.0}]
set column_high [expr {$east - 20.0}]
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}
place_pin -pin_name clk -layer Metal4 -location [list [expr {0.5 * $die_width}] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_like [dict get $pin_edges west]] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports_like [dict get $pin_edges east]] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [ports_like [dict get $pin_edges south]] -region bottom:$column_low-$column_high
set_io_pin_constraint -pin_names [ports_like [lsearch -all -inline -not [dict get $pin_edges north] clk]] \
  -region top:$column_low-$column_high
place_pins -hor_layers [dict get $pin_layers west] -ver_layers [dict get $pin_layers south]

write_db $build/layout/2_1_floorplan.odb
