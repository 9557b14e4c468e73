source flow/setup.tcl
read_stage $::env(STAGE)
set mode $::env(MODE)
set reports $build/reports/$::env(STAGE)
file mkdir $reports

# CONSTRAINTS OF THE MODE
source flow/strict_queries.tcl
read_sdc constraints/ocmp_$mode.sdc
set_wire_values
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# Every endpoint, output and register clock must be timed. Only the three reset ports go without an
# input delay, because their set_max_delay bounds them, and only the spare flops, whose clocks are
# tied, go without a clock.
check_setup -verbose > $reports/check_$mode.txt
set channel [open $reports/check_$mode.txt]
set faults {}
set heading ""
while {[gets $channel line] >= 0} {
  if {[string match Warning:* $line]} {
    set heading $line
    if {![string match "*input ports missing*" $line] && ![string match "*unclocked register*" $line]} { lappend faults $line }
  } elseif {[string match "*input ports missing*" $heading] && [string trim $line] ne ""} {
    if {[string trim $line] ni {rst_n apb_presetn tap_trst_n}} { lappend faults "no input delay: [string trim $line]" }
  } elseif {[string match "*unclocked register*" $heading] && [string trim $line] ne ""} {
    if {![regexp {^spare_\d+_\d+/CLK$} [string trim $line]]} { lappend faults "no clock: [string trim $line]" }
  }
}
close $channel
if {[llength $faults]} { error "$mode constraints leave paths untimed:\n[join $faults \n]" }

# SLACK AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup_$mode.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set summary [format "%-8s wns %8.3f tns %10.3f" $mode $wns $tns]
puts $summary
set channel [open $reports/summary_$mode.txt w]
puts $channel $summary
close $channel
