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
# The macros' clock pins leave the tree while it is built, and are tapped from it afterwards
# ahead of the registers (below).
set sram_clock_pins {}
foreach macro [sram_instances] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    lappend sram_clock_pins [list $macro $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREE
# Fanout 8 at every level, the kit's limit, with skew bounded so that the builder does not spend
# it on timing.
clock_tree_synthesis {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/4_1_cts/skew_before_sram.txt

# SRAM CLOCK OFFSET
# The kit's hold tables (scripts/sram_hold.py) ask 0.75 to 1.0 ns of hold on the macros' data and
# address pins at the slow corner and 0.25 to 0.35 ns at the fast one, against a register's clock to
# Q of about 0.3 and 0.13 ns. The macros are therefore clocked about 0.8 ns ahead of the registers
# at the slow corner, which the tree scales to less than half at the fast corner.
#
# Each root gate drives its register tree through a delay chain of the settings' cells, and its
# macros through a short chain of strong buffers, so the registers see the clock later by about
# that offset. The ungated registers beside the gates (the enables and the stagger counter) get the
# same delay chain, which keeps them balanced with the leaves. The offset reached is reported.
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no rising clk arrival at $pin:\n$text" }
  expr {0.5 * ($early + $late)}
}
proc input_pins {net} {
  set found {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  return $found
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
  return ""
}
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
proc delay_chain {name net loads location} {
  set index 0
  foreach cell $::register_tree_delay {
    set net [new_stage $cell ${name}_$index $net $location]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
set ::clock_tree_built 1

# Register trees behind a delay chain.
set delayed 0
foreach gate [find_instance "u_clk_rst.g_group*.u_gate"] {
  set net [[$gate findITerm GCLK] getNet]
  set box [$gate getBBox]
  delay_chain register_delay_$delayed $net [input_pins $net] [list [$box xMin] [$box yMin]]
  incr delayed
}
foreach register [concat [find_instance "u_clk_rst.enable_*"] [find_instance "u_clk_rst.stagger*"]] {
  set clock [$register findITerm CLK]
  set box [$register getBBox]
  delay_chain register_delay_$delayed [$clock getNet] [list $clock] [list [$box xMin] [$box yMin]]
  incr delayed
}

# Macro chains. Each macro stays on the root gate that clocked it in the netlist.
foreach group {0 1 2 3} {
  set gate [find_instance "u_clk_rst.g_group\\\[$group\\\].u_mem.u_gate"]
  set gate_net($group) [[$gate findITerm GCLK] getNet]
  set gate_box($group) [$gate getBBox]
}
foreach entry $sram_clock_pins {
  lassign $entry macro pin net_name
  set driver [driver_of [$block findNet $net_name]]
  if {![regexp {g_group\\?\[([0-3])\\?\]\.u_mem} [$driver getName] -> group]} {
    error "[$macro getName]/$pin was clocked by [$driver getName], not by a memory root gate"
  }
  set macro_group([$macro getName]) $group
}
# A small buffer at each gate keeps the gate's load, and so its register tree's latency, as it
# was. It drives one strong buffer beside it for each corner of the die, so that no cell drives
# more than the kit's eight loads, and each of these starts the chains of its corner's macros.
set index 0
foreach macro [sram_instances] {
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set macro_box [$macro getBBox]
  set group $macro_group([$macro getName])
  set corner [expr {[$macro_box yCenter] < $centre_y ? "south" : "north"}]_[expr {[$macro_box xCenter] < $centre_x ? "west" : "east"}]
  if {![info exists first_net($group)]} {
    set first_net($group) [new_stage $sram_clock_first_buffer sram_clock_gate_$group $gate_net($group) \
      [list [$gate_box($group) xCenter] [$gate_box($group) yMin]]]
  }
  if {![info exists corner_net($group,$corner)]} {
    set corner_net($group,$corner) [new_stage $sram_clock_buffer sram_clock_${corner}_$group $first_net($group) \
      [list [$gate_box($group) xCenter] [$gate_box($group) yMin]]]
  }

  # A strong buffer every chain step, first up or down the central column, then along the
  # macro's channel. The last stands a few rows off the pins, which keeps the rows in front of
  # them free for the router's way into the pins.
  set below [expr {[$pin_box yCenter] < [$macro_box yCenter]}]
  set end_x [$pin_box xCenter]
  set end_y [expr {$below ? [$macro_box yMin] - ($macro_pin_clearance + 1) * $row_height : [$macro_box yMax] + $macro_pin_clearance * $row_height}]
  set start_x [$gate_box($group) xCenter]
  set start_y [$gate_box($group) yMin]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set steps [expr {max(1, int(ceil(double($length) / [dbu $sram_clock_step])))}]
  set net $corner_net($group,$corner)
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($step) / $steps * $length}]
    set rise [expr {abs($end_y - $start_y)}]
    if {$along <= $rise} {
      set location [list $start_x [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $along}]]
    } else {
      set location [list [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise)}] $end_y]
    }
    set net [new_stage $sram_clock_buffer sram_clock_${index}_$step $net $location]
  }
  foreach pin {A_CLK A_BIST_CLK} { [$macro findITerm $pin] connect $net }
  puts "[$macro getName]: clock from group $group, $steps steps"
  incr index
}
detailed_placement
estimate_parasitics -placement

# REPORTS
set register_latency [mean_clock_arrival clk]
set channel [open $build/reports/4_1_cts/sram_clock.txt w]
puts $channel [format "register mean latency %.3f ns at the slow corner" $register_latency]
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
