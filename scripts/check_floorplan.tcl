source flow/settings.tcl
source flow/macro_rows.tcl
source flow/scan_exceptions.tcl

# The kit's views as the flow platform keeps them, which sign-off reads too.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc note {text} { puts "ok   $text" }

# UTILIZATION
# Cells (no fill, decap or tie-off of the grid) and macros over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $placed_utilization_band low high
set text [format "utilization %.1f%% against %.0f%% (band %.0f%% to %.0f%%)" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} { fault $text } else { note $text }

# MACROS
# Twelve SRAMs, each in its row's orientation, on its parity's edge and flush with it; edge rows
# also flush with the south or north core edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} { lappend macros $inst }
}
if {[llength $macros] != 12} { fault "[llength $macros] SRAMs, not 12" }
foreach inst $macros {
  set name [$inst getName]
  if {[catch {macro_row $name} row]} { fault $row; continue }
  lassign $row kind side
  lassign [dict get $macro_rows $kind] corner place orientation
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation || [$inst getOrient] ni $macro_orientations} {
    fault "$name orientation [$inst getOrient], its row wants $orientation"
  }
  set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  if {!$flush} { fault "$name is not flush with the $side core edge" }
  if {$place eq "edge"} {
    set flush [expr {$corner eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    if {!$flush} { fault "$name is not flush with the $corner core edge" }
  }
}
note "[llength $macros] SRAMs checked for row, orientation and edge"

# KEEP-OUTS
# A hard blockage between each pair of back-to-back rows and a partial one at each channel mouth;
# no row runs under a macro.
set hard 0
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr partial } else { incr hard }
}
if {$hard < 4} { fault "$hard hard blockages between back-to-back rows, 4 wanted" } else { note "$hard hard blockages" }
if {$partial < 4} { fault "$partial partial blockages at the channel mouths, 4 wanted" } else { note "$partial partial blockages" }
set crossed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} { incr crossed }
  }
}
if {$crossed} { fault "$crossed rows run under macros" } else { note "no row under a macro" }

# PINS
# Each port on its prefix's edge and one of that edge's layers.
set edge_names {west left east right south bottom north top}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {edge patterns} $pin_edges {
    foreach pattern $patterns { if {[string match $pattern $name] && $wanted eq ""} { set wanted $edge } }
  }
  if {$wanted eq ""} { fault "port $name has no edge in the settings"; incr misplaced; continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set at [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                          south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $at $wanted] || [[$box getTechLayer] getName] ni [dict get $pin_layers $wanted]} {
        if {[incr misplaced] <= 10} { fault "port $name on [[$box getTechLayer] getName] is not on the $wanted edge on [dict get $pin_layers $wanted]" }
      }
    }
  }
}
if {!$misplaced} { note "[llength [$block getBTerms]] ports on their edges and layers" }

# ROUTING LAYERS
# Signals between the settings' layers and within Metal1 to Metal5, supplies on their own layers.
lassign $signal_layers lowest highest
set lowest [[$tech findLayer $lowest] getRoutingLevel]
set highest [[$tech findLayer $highest] getRoutingLevel]
if {$lowest < [[$tech findLayer Metal1] getRoutingLevel] || $highest > [[$tech findLayer Metal5] getRoutingLevel]} {
  fault "signal layers $signal_layers reach beyond Metal1 to Metal5"
}
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] ni $supply_layers} { incr stray }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set level [[$shape getTechLayer] getRoutingLevel]
    if {![$shape isVia] && ($level < $lowest || $level > $highest)} { incr stray }
  }
}
if {$stray} { fault "$stray wires outside their layers" } else { note "wires within their layers" }

# SCAN FLOPS
# Every flop but the named exceptions is a scan flop; once stitched, the 16 chains are within one flop.
set scan {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan $inst
  } elseif {[string match sg13g2_df* $master]} {
    if {[scan_exception [$inst getName]]} { incr plain } elseif {[incr unscanned] <= 10} {
      fault "[$inst getName] ($master) is not a scan flop"
    }
  }
}
if {[info exists unscanned]} { fault "$unscanned flops are not scan flops" }
if {![llength $scan]} { fault "no scan flops" } else { note "[llength $scan] scan flops, $plain plain flops by exception" }

set next {}
foreach inst $scan {
  set source [[$inst findITerm SCD] getNet]
  if {$source eq "NULL"} continue
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      dict set next [[$iterm getInst] getName] $inst
    }
  }
}
if {![dict size $next]} {
  note "chains not stitched yet (SCD tied low), balance not judged"
} else {
  set lengths {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set length 0
    set net [$bterm getNet]
    set flop ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
    }
    while {$flop ne ""} {
      incr length
      set flop [expr {[dict exists $next [$flop getName]] ? [dict get $next [$flop getName]] : ""}]
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set text "[llength $lengths] chains of $shortest to $longest flops, [expr {[tcl::mathop::+ {*}$lengths]}] of [llength $scan]"
  if {[llength $lengths] != 16 || $longest - $shortest > 1 || [tcl::mathop::+ {*}$lengths] != [llength $scan]} { fault $text } else { note $text }
}

if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: pass"
