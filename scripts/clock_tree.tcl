set check clock_tree
source scripts/read_layout.tcl
source scripts/extract.tcl
set mode $::env(MODE)
set corner_name [lindex [split $corner _] 0]

# Release 1.2 keeps margin for later ECOs inside the specification's limits (insertion delay 3.0 ns
# at the slow corner, register skew 0.6 ns at both): 2.7 ns and 0.40 ns at the slow corner. A
# latency runs from the clock's port to a register's clock pin, less the time of the clock edge,
# and is taken midway between the early and late arrival, so that the constraints' 5% derates,
# which model variation between paths, do not widen the tree itself. Each mode and corner runs in a
# session of its own, because the port budgets of two modes cannot stand in one session.
set insertion_limit [expr {$corner_name eq "slow" ? 2.7 : ""}]
set skew_limit [expr {$corner_name eq "slow" ? 0.40 : 0.6}]

# A bad input of the check's own tests can change the layout here.
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

set ::clock_tree_built 1
if {$mode in {capture shift} && [catch {read_sdc constraints/test_root_gates.sdc} message]} {
  give_up "cannot read the test-mode root gate constraints: $message"
}
if {[catch {read_sdc constraints/ocmp_$mode.sdc} message]} { give_up "cannot read the $mode constraints: $message" }
set_propagated_clock [all_clocks]

# SINKS
# Registers are every flop; clock gates are no sinks of the tree, and the macros' clock pins are
# reported apart.
set registers {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    foreach pin {A_CLK A_BIST_CLK} { lappend sram_pins [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == $pin"] }
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    lappend registers [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  }
}
if {![llength $registers]} { give_up "no registers in the layout" }

# Latencies of the rising transition at a pin, as {tree {nominal late}}, for each clock that
# reaches it. The scan group clocks are generated from clk and share its tree.
proc latencies {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach {all clock edge early late} [regexp -all -inline {\(([^ ]+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    lassign [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }] rise fall
    set edge_time [expr {$edge eq "^" ? $rise : $fall}]
    set tree [expr {[string match shift_g* $clock] ? "clk" : $clock}]
    set nominal [expr {0.5 * ($early + $late) - $edge_time}]
    if {![dict exists $found $tree] || $nominal > [lindex [dict get $found $tree] 0]} {
      dict set found $tree [list $nominal [expr {$late - $edge_time}]]
    }
  }
  return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# REGISTERS BY TREE
set faults {}
set unclocked 0
foreach pin $registers {
  set found [latencies $pin]
  if {![dict size $found]} { incr unclocked; continue }
  dict for {tree latency} $found { lappend by_tree($tree) [list {*}$latency [get_full_name $pin]] }
}
foreach tree [lsort [array names by_tree]] {
  set sorted [lsort -real -index 0 $by_tree($tree)]
  lassign [lindex $sorted 0] earliest earliest_late earliest_pin
  lassign [lindex $sorted end] latest latest_late latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %-5s %-9s %5d registers, latency %.3f to %.3f ns (latest %.3f ns late), skew %.3f ns" \
    $mode $corner_name $tree [llength $sorted] $earliest $latest $latest_late $skew]
  puts "         earliest $earliest_pin, latest $latest_pin"
  puts [format "FIGURE clock_insertion_%s_%s_%s_ns %.3f" $mode $corner_name $tree $latest]
  puts [format "FIGURE clock_skew_%s_%s_%s_ns %.3f" $mode $corner_name $tree $skew]
  if {$insertion_limit ne "" && $latest > $insertion_limit} {
    lappend faults [format "%s %s %s insertion delay %.3f ns over %.1f ns" $mode $corner_name $tree $latest $insertion_limit]
  }
  if {$skew > $skew_limit} { lappend faults [format "%s %s %s register skew %.3f ns over %.2f ns" $mode $corner_name $tree $skew $skew_limit] }
}
if {$unclocked} { puts "$mode $corner_name: $unclocked registers see no clock in this mode" }
if {![info exists by_tree(clk)]} { lappend faults "no register sees clk in $mode" }

# SRAM CLOCK OFFSET
# Reported beside the register skew: how far the macros' clock pins lead the registers on average.
set sram {}
foreach pin $sram_pins {
  set found [latencies $pin]
  if {[dict exists $found clk]} { lappend sram [lindex [dict get $found clk] 0] }
}
if {[llength $sram] && [info exists by_tree(clk)]} {
  set register_mean [mean [lmap entry $by_tree(clk) { lindex $entry 0 }]]
  set offset [expr {$register_mean - [mean $sram]}]
  puts [format "%-8s %-5s SRAM clock pins %d, mean %.3f ns (%.3f to %.3f ns), registers mean %.3f ns, SRAM clock ahead by %.3f ns" \
    $mode $corner_name [llength $sram] [mean $sram] [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram] $register_mean $offset]
  puts [format "FIGURE sram_clock_offset_%s_%s_ns %.3f" $mode $corner_name $offset]
}

# VERDICT
set limits [expr {$insertion_limit ne "" ? "insertion delay $insertion_limit ns, register skew $skew_limit ns" : "register skew $skew_limit ns"}]
foreach fault $faults { puts "ERROR $fault" }
if {[llength $faults]} {
  puts "FAIL clock_tree: $mode at the $corner_name corner misses [llength $faults] limits ($limits)"
  exit 1
}
puts "PASS clock_tree: $mode at the $corner_name corner within $limits"
exit 0
