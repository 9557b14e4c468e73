source flow/setup.tcl
source flow/scenes.tcl
read_stage $::env(STAGE)
define_scenes
set_wire_values
estimate_parasitics -placement
set block [ord::get_db_block]
set report $build/reports/$::env(STAGE)/clock.txt
file mkdir [file dirname $report]
set channel [open $report w]

proc rising_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {0.5 * ($early + $late)}
}

# INSERTION DELAY AND SKEW
# Rising-edge registers on clk at each corner of the functional mode; root gates and macros are no
# sinks of the tree and are reported apart.
foreach corner {slow fast} {
  set scene func_$corner
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $sram_master} continue
    set arrival [rising_arrival $scene [get_full_name $pin]]
    if {$arrival ne ""} { lappend latencies $arrival }
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean($corner) [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $channel [format "%-4s registers %5d  latency %.3f to %.3f ns, mean %.3f, spread %.3f" $corner \
    [llength $latencies] $low $high $mean($corner) [expr {$high - $low}]]
}
with_output_to_variable skew {report_clock_skew -scenes func_slow}
puts $channel "\nreport_clock_skew at func_slow, which counts the root gates as sinks:\n$skew"

# SRAM CLOCK OFFSET
puts $channel "\nSRAM clock pins ahead of the registers' mean latency"
foreach macro [sram_instances] {
  set line [format "%-24s" [$macro getName]]
  foreach corner {slow fast} {
    set arrival [rising_arrival func_$corner "[$macro getName]/A_CLK"]
    append line [format "  %s %.3f ns (%.3f ahead)" $corner $arrival [expr {$mean($corner) - $arrival}]]
  }
  puts $channel $line
}

# HOLD AT THE SRAM INPUTS
# The lead is there for the macros' hold, so the worst hold path into a macro input is given for
# every scene.
puts $channel "\nWorst hold slack at the SRAM inputs"
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == input"]
foreach mode $timing_modes {
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scene ${mode}_$corner -to $sram_inputs -group_path_count 1] {
      puts $channel [format "%-14s %7.3f ns at %s" ${mode}_$corner [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# GATING CHECKS
puts $channel "\nRoot gates: worst gating setup and hold slack at GATE and SCE over every scene"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set line [format "%-36s" [string map {\\ {}} [$inst getName]]]
  foreach pin {GATE SCE} {
    set full [get_pins "[$inst getName]/$pin"]
    append line [format "  %s setup %7.3f hold %7.3f" $pin [get_property $full slack_max] [get_property $full slack_min]]
  }
  puts $channel $line
}
close $channel
puts [exec cat $report]
