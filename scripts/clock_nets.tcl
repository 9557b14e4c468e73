set check clock_nets
source scripts/read_layout.tcl

# A bad input of the check's own tests can change the layout here.
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

set clock_ports {clk apb_pclk tap_tck}
set delay_masters {sg13g2_dlygate*}

# SINK PINS
# A clock pin of a flop, latch, clock gate or macro ends a path of the tree. A clock gate's output
# starts the tree behind it. Any other input on a clock net passes the clock on through the cell's
# outputs, so buffers, inverters, delay cells and muxes all belong to the tree.
proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return sink }
  if {[string match sg13g2_*lgcp* $name]} { return [expr {$pin eq "CLK" ? "gate" : "data"}] }
  if {[string match sg13g2_*df* $name]} { return [expr {$pin eq "CLK" ? "sink" : "data"}] }
  if {[regexp {^sg13g2_dl[hl]} $name]} { return [expr {[string match GATE* $pin] ? "sink" : "data"}] }
  return through
}

proc location {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK NETS
set clock_nets [dict create]
set queue {}
foreach name $clock_ports {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { give_up "the layout has no clock port $name" }
  if {[$port getNet] eq "NULL"} { give_up "the clock port $name drives no net" }
  lappend queue [$port getNet]
}
set tree_cells [dict create]
set leaves {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    set kind [pin_kind $iterm]
    if {$kind in {sink gate}} { lappend sinks $iterm }
    if {$kind in {gate through}} {
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend queue [$output getNet]
        if {$kind eq "through"} { dict set tree_cells [$inst getName] $inst }
      }
    }
  }
  if {[llength $sinks]} { lappend leaves [list $net $driver $sinks] }
}

# DELAY CELLS
set delay_faults {}
set delay_cells 0
foreach inst [dict values $tree_cells] {
  if {[string match $delay_masters [[$inst getMaster] getName]]} {
    incr delay_cells
    set input [[[$inst findITerm A] getNet] getName]
    lappend delay_faults "delay cell [$inst getName] ([[$inst getMaster] getName]) on the clock net $input"
  }
}

# LEAVES ACROSS A MACRO
# Two pins of a leaf (its driver or a sink) are on both sides of a macro when one lies below and the
# other above it, or one west and the other east of it, and the straight line between them passes
# through the macro. Its route then crosses the macro on an upper layer or runs round it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$inst getName] [$inst getBBox]] }
}
proc across {from to box} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach {low high a0 a1 b0 b1 span_low span_high} [list \
      [$box yMin] [$box yMax] $y0 $y1 $x0 $x1 [$box xMin] [$box xMax] \
      [$box xMin] [$box xMax] $x0 $x1 $y0 $y1 [$box yMin] [$box yMax]] {
    if {!(($a0 <= $low && $a1 >= $high) || ($a1 <= $low && $a0 >= $high))} continue
    set at_low [expr {$b0 + double($b1 - $b0) * ($low - $a0) / ($a1 - $a0)}]
    set at_high [expr {$b0 + double($b1 - $b0) * ($high - $a0) / ($a1 - $a0)}]
    if {max(min($at_low, $at_high), $span_low) < min(max($at_low, $at_high), $span_high)} { return 1 }
  }
  return 0
}
set across_leaves 0
set across_faults {}
foreach leaf $leaves {
  lassign $leaf net driver sinks
  set pins [expr {$driver eq "" ? $sinks : [concat [list $driver] $sinks]}]
  set points [lmap iterm $pins { location $iterm }]
  set found ""
  for {set first 0} {$first < [llength $pins] && $found eq ""} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $pins] && $found eq ""} {incr second} {
      foreach entry $macro_boxes {
        lassign $entry macro box
        if {[across [lindex $points $first] [lindex $points $second] $box]} {
          set found [list [lindex $pins $first] [lindex $pins $second] $macro]
          break
        }
      }
    }
  }
  if {$found eq ""} continue
  incr across_leaves
  lassign $found one other macro
  lappend across_faults [format "leaf %s has %s/%s and %s/%s on both sides of %s" [$net getName] \
    [[$one getInst] getName] [[$one getMTerm] getName] [[$other getInst] getName] [[$other getMTerm] getName] $macro]
}

# FIGURES
set buffer_area 0.0
foreach inst [dict values $tree_cells] { set buffer_area [expr {$buffer_area + [area_um2 [$inst getMaster]]}] }
set sink_count [tcl::mathop::+ 0 {*}[lmap leaf $leaves { llength [lindex $leaf 2] }]]
puts "[dict size $clock_nets] clock nets, [llength $leaves] of them drive $sink_count sinks"
puts [format "FIGURE clock_tree_cells %d" [dict size $tree_cells]]
puts [format "FIGURE clock_tree_cell_area_um2 %.1f" $buffer_area]
puts [format "FIGURE clock_delay_cells %d" $delay_cells]
puts [format "FIGURE clock_leaves_across_macros %d" $across_leaves]

# VERDICT
if {![llength $leaves]} { give_up "no clock net drives a sink" }
foreach fault [concat [lrange $delay_faults 0 49] [lrange $across_faults 0 49]] { puts "ERROR $fault" }
if {$delay_cells || $across_leaves} {
  puts "FAIL clock_nets: $delay_cells delay cells on clock nets, $across_leaves leaves with sinks on both sides of a macro"
  exit 1
}
puts "PASS clock_nets: no delay cell on the [dict size $clock_nets] clock nets, and no leaf of [llength $leaves] has sinks on both sides of a macro"
exit 0
