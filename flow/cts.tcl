source flow/setup.tcl
read_stage 3_5_scan_enable
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]
file mkdir $build/reports/4_1_cts

# ROOT CLUSTER
# The root gates stand at the die centre, one row per function and one column per scan group, with
# each function's enable register at the start of its row, so the gating check sees only the
# register's clock to Q and a short wire. The stagger counter and the APB clock mux sit below them.
set die [$block getDieArea]
set centre_x [expr {[$die xMin] + [$die dx] / 2}]
set centre_y [expr {[$die yMin] + [$die dy] / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [dbu 16.32]
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {![llength $found]} { error "no instance matches $pattern" }
  return $found
}
set functions {aon pix upd mem bist}
set cluster {}
foreach function $functions row {2 1 0 -1 -2} {
  set y [expr {$centre_y + $row * $row_height}]
  set register [lindex [find_instance "u_clk_rst.enable_$function*"] 0]
  $register setLocation [expr {$centre_x - 3 * $column_pitch}] $y
  lappend cluster $register
  foreach group {0 1 2 3} {
    set gate [find_instance "u_clk_rst.g_group\\\[$group\\\].u_$function.u_gate"]
    $gate setLocation [expr {$centre_x + ($group - 2) * $column_pitch}] $y
    lappend cluster $gate
  }
}
set column -3
foreach inst [concat [find_instance "u_clk_rst.stagger*"] [find_instance "*u_apb_clk_mux*"]] {
  $inst setLocation [expr {$centre_x + $column * $column_pitch}] [expr {$centre_y - 3 * $row_height}]
  lappend cluster $inst
  incr column 2
}
foreach inst $cluster { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $cluster { $inst setPlacementStatus FIRM }

# SRAM CLOCK PINS
# The macros' clock pins leave the tree while it is built, and are tapped from their gate's output
# afterwards (below).
set sram_clock_pins {}
foreach macro [sram_instances] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# TREE
# Leaves span less than a macro is high, so that none takes sinks on both sides of a macro. The
# builder balances the branches behind every clock gate, the root gates and any others alike.
clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $clock_buffers -sink_clustering_max_diameter $clock_leaf_span
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_skew > $build/reports/4_1_cts/skew_before_sram.txt

# LEAVES ROUND A MACRO
# The span bound keeps a leaf to one side of a macro's long edges, but a leaf near a macro's corner
# can still take a sink above the macro and one beside it, and its route then runs round the corner.
# The sinks that see the leaf's driver, or one of the two sinks, only across a macro get a buffer of
# their own among them, before any repair and routing. The test is the own check clock_nets's.
set macro_boxes [lmap inst [sram_instances] { $inst getBBox }]
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
proc hidden {from to} {
  foreach box $::macro_boxes { if {[across $from $to $box]} { return 1 } }
  return 0
}
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
  }
  return $sinks
}
set split_leaves 0
set queue [lmap net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { set net } else continue }]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  set sinks [clock_sinks $net]
  if {$driver eq "" || [llength $sinks] < 2} continue
  set pins [concat [list $driver] $sinks]
  set pair {}
  foreach first $pins {
    foreach second $pins {
      if {$first ne $second && [hidden [pin_point $first] [pin_point $second]]} { set pair [list $first $second]; break }
    }
    if {[llength $pair]} break
  }
  if {![llength $pair]} continue
  set anchor [pin_point [lindex $pair 0]]
  set far [lmap iterm $sinks { if {[hidden $anchor [pin_point $iterm]]} { set iterm } else continue }]
  if {![llength $far] || [llength $far] == [llength $sinks]} { error "cannot split clock leaf [$net getName]" }
  set xs [lmap iterm $far { lindex [pin_point $iterm] 0 }]
  set ys [lmap iterm $far { lindex [pin_point $iterm] 1 }]
  set x [microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
  set y [microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  set loads [get_pins [lmap iterm $far { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name clock_leaf_$split_leaves -net_name clock_leaf_net_$split_leaves
  puts "[llength $far] sinks of [$net getName] across a macro get clock_leaf_$split_leaves"
  set leaf_net [[lindex $far 0] getNet]
  $leaf_net setSigType CLOCK
  lappend queue $net $leaf_net
  incr split_leaves
}
puts "clock leaves split round a macro: $split_leaves"
if {$split_leaves} {
  detailed_placement
  estimate_parasitics -placement
}

# SRAM CLOCK LEAD
# The kit's hold tables (scripts/sram_hold.py) ask 0.75 to 1.0 ns of hold on the macros' data and
# address pins at the slow corner and 0.25 to 0.35 ns at the fast one, against a register's clock to
# Q of about 0.3 and 0.13 ns. The macros are therefore clocked 0.6 to 0.7 ns ahead of the registers
# at the slow corner, which the tree's stages scale to less than half at the fast corner, and hold
# repair pads the rest. A larger lead costs setup on the paths into the macros' data pins.
#
# The macros are tapped straight from their gate's output by chains of strong buffers, while every
# register of the tree is reached through a trunk of plain buffers added at the top of its branch:
# one at each net of the root tree that clocks gates or registers, and one between the macros'
# gate and its own registers. Trunk stages are added until the lead is reached.
proc new_stage {master name input location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation {*}[lmap value $location { expr {round($value)} }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising clk arrival at $pin:\n$text" }
  expr {0.5 * ($early + $late)}
}

# Gates of the macros. Each macro stays on the gate that clocked it in the netlist.
set sram_gates {}
foreach entry $sram_clock_pins {
  lassign $entry iterm net
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not clocked by a clock gate"
  }
  dict lappend sram_gates [[$driver getInst] getName] $iterm
}

# Macro chains. One buffer at the gate drives a strong buffer beside it for each corner of the die,
# so that no cell drives more than the kit's eight loads, and each of these starts the chains of its
# corner's macros. Every chain of a gate has as many stages as its longest, so that the near
# macros are not clocked earlier than the far ones.
set index 0
dict for {gate_name pins} $sram_gates {
  set gate [$block findInst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_x [[$gate getBBox] xMin]
  set gate_y [[$gate getBBox] yMin]
  set first_net [new_stage $sram_clock_first_buffer sram_clock_gate_$index $gate_net [list $gate_x $gate_y]]

  # Each chain runs first up or down the central column, then along the macro's channel, and ends
  # a few rows off the pins, which keeps the rows in front of them free for the router's way in.
  set chains {}
  foreach macro [lsort -unique [lmap iterm $pins { $iterm getInst }]] {
    set pin_box [[$macro findITerm A_CLK] getBBox]
    set macro_box [$macro getBBox]
    set below [expr {[$pin_box yCenter] < [$macro_box yCenter]}]
    set end_x [$pin_box xCenter]
    set end_y [expr {$below ? [$macro_box yMin] - ($macro_pin_clearance + 1) * $row_height : [$macro_box yMax] + $macro_pin_clearance * $row_height}]
    lappend chains [list $macro $end_x $end_y [expr {abs($end_x - $gate_x) + abs($end_y - $gate_y)}]]
  }
  set longest [tcl::mathfunc::max {*}[lmap chain $chains { lindex $chain 3 }]]
  set steps [expr {max(1, int(ceil(double($longest) / [dbu $sram_clock_step])))}]

  foreach chain $chains {
    lassign $chain macro end_x end_y length
    set macro_box [$macro getBBox]
    set corner [expr {[$macro_box yCenter] < $centre_y ? "south" : "north"}]_[expr {[$macro_box xCenter] < $centre_x ? "west" : "east"}]
    if {![info exists corner_net($gate_name,$corner)]} {
      set corner_net($gate_name,$corner) [new_stage $sram_clock_buffer sram_clock_${corner}_$index $first_net [list $gate_x $gate_y]]
    }
    set rise [expr {abs($end_y - $gate_y)}]
    set net $corner_net($gate_name,$corner)
    for {set step 1} {$step <= $steps} {incr step} {
      set along [expr {double($step) / $steps * $length}]
      if {$along <= $rise} {
        set location [list $gate_x [expr {$gate_y + ($end_y > $gate_y ? 1 : -1) * $along}]]
      } else {
        set location [list [expr {$gate_x + ($end_x > $gate_x ? 1 : -1) * ($along - $rise)}] $end_y]
      }
      set net [new_stage $sram_clock_buffer sram_clock_[$macro getName]_$step $net $location]
    }
    foreach pin {A_CLK A_BIST_CLK} { [$macro findITerm $pin] connect $net }
  }
  puts "[llength $chains] macros clocked from $gate_name in chains of $steps steps"
  incr index
}

# Register trunks. Each starts as one stage that takes over the loads of its net: every sink of a
# root net but the macros' gates, and every load of a macros' gate but its macro chain.
proc is_root_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && ![string match sg13g2_buf* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}
set trunks {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    } elseif {[is_root_sink $iterm] && ![dict exists $sram_gates [$inst getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads]} { lappend trunks [list $net $loads] }
}
dict for {gate_name pins} $sram_gates {
  set gate_net [[[$block findInst $gate_name] findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && ![string match sram_clock_gate_* [[$iterm getInst] getName]]} { lappend loads $iterm }
  }
  lappend trunks [list $gate_net $loads]
}
set trunk_heads {}
set index 0
foreach trunk $trunks {
  lassign $trunk net loads
  set driver [driver_of $net]
  set anchor [expr {$driver eq "" ? [[lindex $loads 0] getInst] : [$driver getInst]}]
  set location [list [[$anchor getBBox] xMin] [[$anchor getBBox] yMin]]
  foreach iterm $loads { $iterm disconnect }
  set end [new_stage $register_trunk_buffer register_trunk_${index}_0 $net $location]
  foreach iterm $loads { $iterm connect $end }
  lappend trunk_heads [list $net $index $location]
  incr index
}

# Each further stage goes in at the head of every trunk, until the registers' mean latency leads
# the macros' mean by the lead.
proc sram_mean {} {
  set arrivals [lmap macro [sram_instances] { rise_arrival "[$macro getName]/A_CLK" }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
set stages 1
estimate_parasitics -placement
while {[mean_clock_arrival clk] - [sram_mean] < $sram_clock_lead} {
  if {$stages >= 8} { error "eight trunk stages do not give the SRAM clock lead" }
  foreach head $trunk_heads {
    lassign $head net index location
    set first [$block findInst register_trunk_${index}_[expr {$stages - 1}]]
    set input [$first findITerm A]
    $input disconnect
    $input connect [new_stage $register_trunk_buffer register_trunk_${index}_$stages $net $location]
  }
  incr stages
  estimate_parasitics -placement
}
puts "[llength $trunks] register trunks of $stages stages"

# UNGATED REGISTERS
# The root gate enables and the stagger counter sit on the ungated clock beside the gates, while the
# wake logic that loads them starts at registers behind a root gate and the tree below it. Each of
# them gets a chain of plain buffers of its own, as long as brings its clock to the registers' mean
# latency, so that those paths keep the whole period.
set target [mean_clock_arrival clk]
set chained 0
foreach register [concat [find_instance "u_clk_rst.enable_*"] [find_instance "u_clk_rst.stagger*"]] {
  set clock [$register findITerm CLK]
  set net [$clock getNet]
  set location [list [[$register getBBox] xMin] [[$register getBBox] yMin]]
  set pin "[$register getName]/CLK"
  set links 0
  while {[rise_arrival $pin] < $target - 0.07} {
    if {$links >= 16} { error "sixteen stages do not bring $pin to the registers' mean latency" }
    $clock disconnect
    set net [new_stage $register_trunk_buffer ungated_clock_${chained}_$links $net $location]
    $clock connect $net
    incr links
    estimate_parasitics -placement
  }
  puts [format "%s: %d stages, clock at %.3f ns against the registers' mean %.3f ns" $pin $links [rise_arrival $pin] $target]
  incr chained
}
detailed_placement
estimate_parasitics -placement

# REPORTS
set register_latency [mean_clock_arrival clk]
set channel [open $build/reports/4_1_cts/sram_clock.txt w]
puts $channel [format "register mean latency %.3f ns at the slow corner, %d register trunks of %d stages" \
  $register_latency [llength $trunks] $stages]
foreach macro [sram_instances] {
  set arrival [rise_arrival "[$macro getName]/A_CLK"]
  puts $channel [format "%-24s clock %.3f ns, %.3f ns ahead" [$macro getName] $arrival [expr {$register_latency - $arrival}]]
}
close $channel
puts [exec cat $build/reports/4_1_cts/sram_clock.txt]
report_clock_skew > $build/reports/4_1_cts/skew.txt
report_clock_skew -hold >> $build/reports/4_1_cts/skew.txt
report_checks -path_delay min -to [get_pins -of_objects [get_cells u_tile_b_even.u_ram] -filter "lib_pin_name =~ A_DIN*"] \
  -format full_clock_expanded > $build/reports/4_1_cts/sram_clock_path.txt

write_db $build/layout/4_1_cts.odb
