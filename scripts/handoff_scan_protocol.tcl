# Reads the chain description that the layout wrote and adds the tester's side of a scan test:
# port states by phase, the stagger of the shift clock and the TAP steps that choose the capture
# group. Both files go to the chip's test engineer.
set chain_count 16
set group_count 4
set tester_period_ns 10
set capture_group_instruction 0xA
set instruction_bits 4
set capture_group_bits 2

proc give_up {text} {
  puts "FAIL handoff_scan_protocol: $text"
  exit 1
}
foreach variable {CHAINS PROTOCOL} {
  if {![info exists ::env($variable)]} { give_up "$variable is not set" }
}
if {![file readable $::env(CHAINS)]} { give_up "cannot read $::env(CHAINS)" }

# CHAINS AND GROUPS FROM THE DESCRIPTION
set channel [open $::env(CHAINS)]
set chains {}
set group_edges {}
while {[gets $channel line] >= 0} {
  if {[regexp {^#\s+(\d)\s+4n\+(\d)\s+(\d+)\s+(\d+)\s+(\d+)-(\d+)\s*$} $line -> group edge first_ns flops first last]} {
    dict set group_edges $group [list $edge $first_ns $flops $first $last]
  } elseif {[string match "chain *" $line]} {
    if {[scan $line "chain %d group %d length %d in %s out %s" chain group length input output] != 5} {
      give_up "not understood: $line"
    }
    dict set chains $chain [list $group $length $input $output]
  }
}
close $channel

set faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} { lappend faults "chain $chain is not described"; continue }
  lassign [dict get $chains $chain] group length input output
  if {$input ne "scan_in\[$chain\]" || $output ne "scan_out\[$chain\]"} { lappend faults "chain $chain runs from $input to $output" }
  if {![dict exists $group_edges $group]} { lappend faults "group $group of chain $chain has no tester edges"; continue }
  lassign [dict get $group_edges $group] edge first_ns flops first last
  if {$edge != $group || $first_ns != $tester_period_ns * $group} {
    lappend faults "group $group is clocked on edges 4n+$edge from $first_ns ns, not 4n+$group from [expr {$tester_period_ns * $group}] ns"
  }
  if {$chain < $first || $chain > $last} { lappend faults "chain $chain is not among group $group's chains $first-$last" }
}
if {[dict size $group_edges] != $group_count} { lappend faults "[dict size $group_edges] groups have tester edges, not $group_count" }
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} { give_up "the chain description is incomplete" }

set longest [tcl::mathfunc::max {*}[lmap {chain entry} $chains { lindex $entry 1 }]]
set load_edges [expr {$group_count * $longest}]

# PROTOCOL
set channel [open $::env(PROTOCOL) w]
puts $channel "# Scan test protocol of ocmp, written by scripts/handoff_scan_protocol.tcl beside chains.txt"
puts $channel ""
puts $channel "SHIFT CLOCK"
puts $channel "The tester clocks clk at $tester_period_ns ns. A stagger counter, cleared by rst_n in test mode and"
puts $channel "advanced by every clk rising edge while scan_en is high, opens one group's root gates per edge:"
puts $channel ""
puts $channel "  group  chains  tester edges  first edge after the reset  flops"
dict for {group entry} [lsort -stride 2 -integer -index 0 $group_edges] {
  lassign $entry edge first_ns flops first last
  puts $channel [format "  %-5d  %-6s  4n+%-10d  %-26s  %d" $group "$first-$last" $edge "$first_ns ns" $flops]
}
puts $channel ""
puts $channel "Each group shifts at [expr {1000 / ($group_count * $tester_period_ns)}] MHz, one bit per $group_count tester edges."
puts $channel "scan_in\[i\] of group g is sampled at edges 4n+g, and scan_out\[i\] changes after them. The longest"
puts $channel "chain holds $longest flops, so a load or an unload takes $load_edges edges, and shorter chains take"
puts $channel "leading filler bits. The counter keeps its value while scan_en is low, and a"
puts $channel "load of a multiple of $group_count edges leaves it where it started, so edge k after the reset"
puts $channel "clocks group k mod $group_count throughout a test. Inputs change and outputs are strobed within"
puts $channel "the port budgets of the shift constraints (half the tester period against clk, half of the"
puts $channel "[expr {$group_count * $tester_period_ns}] ns group period against the group clock for scan_in and scan_out)."
puts $channel ""
puts $channel "CAPTURE GROUP"
puts $channel "A capture edge (scan_en low) clocks only the flops of the group held in the TAP's CAPTURE_GROUP"
puts $channel "register, which resets to 0. To choose group g, with tap_trst_n high:"
puts $channel ""
puts $channel "  1. shift the instruction [format 0x%X $capture_group_instruction] ($instruction_bits bits, first bit in is bit 0) through Shift-IR and Update-IR"
puts $channel "  2. shift g ($capture_group_bits bits, bit 0 first) through Shift-DR and Update-DR, which loads"
puts $channel "     the register on the falling tap_tck edge"
puts $channel "  3. return to Run-Test/Idle and keep the TAP out of Test-Logic-Reset, which clears the group"
puts $channel ""
puts $channel "The register is not synchronized to clk, so it is loaded before the capture clock starts and"
puts $channel "held while it runs. Capturing all groups takes $group_count passes."
puts $channel ""
puts $channel "PORT STATES BY PHASE"
puts $channel ""
puts $channel "  phase          test_mode  scan_en  rst_n      apb_presetn  tap_trst_n  clk                  tap_tck"
puts $channel "  choose group   1          0        1          1            1           stopped              IR and DR scans"
puts $channel "  clear stagger  1          0        pulse low  1            1           stopped              stopped"
puts $channel "  load           1          1        1          1            1           $load_edges edges at $tester_period_ns ns  stopped"
puts $channel "  capture        1          0        1          1            1           capture pulses       stopped"
puts $channel "  unload         1          1        1          1            1           $load_edges edges at $tester_period_ns ns  stopped"
puts $channel ""
puts $channel "In test mode each reset port reaches its flops directly through the reset muxes, so a reset"
puts $channel "port held low while shifting clears its domain in the middle of a load. rst_n is pulsed only"
puts $channel "to clear the stagger counter before the first load, which also clears the core flops. The"
puts $channel "next load shifts in while the previous capture shifts out."
close $channel
puts "PASS handoff_scan_protocol: $chain_count chains in $group_count groups described, wrote $::env(PROTOCOL)"
