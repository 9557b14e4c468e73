set check reset_tree
source scripts/read_layout.tcl
source scripts/extract.tcl
set corner_name [lindex [split $corner _] 0]

# LIMITS
# Every pin of a reset sits behind the same number of cells, no net drives more than the kit's eight
# pins, every cell behind the test_mode mux was made by the layout's reset stage (reset_tree_*), and
# recovery and removal are met. Only the functional mode is timed, since it alone releases every
# reset through its synchronizer.
set synchronizers {core u_core_rst apb u_apb_rst tap u_tap_rst}
set fanout_limit 8

# A bad input of the check's own tests can change the layout here.
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} { source $::env(CASE_TCL) }

set ::clock_tree_built 1
if {[catch {read_sdc constraints/ocmp_func.sdc} message]} { give_up "cannot read the func constraints: $message" }
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

proc input_pins {net} {
  set found {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  return $found
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] }

set failures 0
proc fail {text} {
  puts "FAIL $::check: $text"
  incr ::failures
}

foreach {domain synchronizer} $synchronizers {
  set second [$block findInst "u_clk_rst.$synchronizer.u_sync.q\$_DFF_PN0_"]
  if {$second eq "NULL"} { give_up "no synchronizer flop in u_clk_rst.$synchronizer" }

  # CELLS FROM THE SYNCHRONIZER TO THE MUX
  set mux ""
  set lead 0
  set level [list [[$second findITerm Q] getNet]]
  while {$mux eq "" && [llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [input_pins $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} { set mux $inst }
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} { lappend next [output_net $inst] }
      }
    }
    if {$mux eq ""} { incr lead }
    set level $next
  }
  if {$mux eq ""} { give_up "$domain reset: no test_mode mux behind [$second getName]" }

  # TREE BEHIND THE MUX
  set depths [dict create]
  set foreign {}
  set widest 0
  set cells 0
  set level [list [output_net $mux]]
  set depth [expr {$lead + 1}]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      set loads [input_pins $net]
      set widest [expr {max($widest, [llength $loads])}]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
          incr cells
          if {![string match reset_tree_* [$inst getName]]} { lappend foreign [$inst getName] }
          lappend next [output_net $inst]
        } else {
          dict lappend depths $depth $iterm
        }
      }
    }
    incr depth
    set level $next
  }
  set pins [concat {*}[dict values $depths]]
  if {![llength $pins]} { give_up "$domain reset: no pins behind [$mux getName]" }

  # TIMING OF THE RELEASE
  # The latest arrival names the farthest pin, whose path gives the latency from the synchronizer's
  # output and the cells in series.
  set pin_objects [lmap iterm $pins { get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]" }]
  set from [get_cells [$second getName]]
  with_output_to_variable text [list report_checks -path_delay max -from $from -to $pin_objects \
    -group_path_count [llength $pins] -endpoint_path_count 1 -format end -digits 4]
  set timed 0
  set recovery ""
  set latest ""
  foreach {all endpoint required actual slack} [regexp -all -inline -line {^(\S+) \(sg13g2_\w+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $text] {
    incr timed
    if {$recovery eq "" || $slack < $recovery} { set recovery $slack }
    if {$latest eq "" || $actual > [lindex $latest 1]} { set latest [list $endpoint $actual] }
  }
  if {!$timed} { give_up "$domain reset: no recovery check from [$second getName] at the $corner_name corner" }
  with_output_to_variable text [list report_checks -path_delay min -from $from -to $pin_objects -format end -digits 4]
  if {![regexp -line {^\S+ \(sg13g2_\w+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $text -> removal]} {
    give_up "$domain reset: no removal check from [$second getName] at the $corner_name corner"
  }
  with_output_to_variable text [list report_checks -path_delay max -from $from -to [get_pins [lindex $latest 0]] -format full -digits 4]
  set released ""
  set series {}
  foreach {all increment time pin cell} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $text] {
    set inst [file dirname $pin]
    if {$released ne ""} {
      if {$inst ne [file dirname [lindex $latest 0]] && $inst ni $series} { lappend series $inst }
      set arrival $time
    } elseif {$pin eq "[$second getName]/Q"} {
      set released $time
    }
  }
  if {$released eq ""} { give_up "$domain reset: the path to [lindex $latest 0] does not pass [$second getName]/Q" }
  set latency [expr {$arrival - $released}]

  # FIGURES AND LIMITS
  set spread [lsort -integer [dict keys $depths]]
  set series_range [lindex $spread 0][expr {[llength $spread] > 1 ? " to [lindex $spread end]" : ""}]
  puts [format "FIGURE $check %s %s: %d pins (%d timed), %d tree cells, %s cells in series, latency %.3f ns through %d cells to %s, recovery %.3f ns, removal %.3f ns, widest fanout %d" \
    $domain $corner_name [llength $pins] $timed $cells $series_range $latency [llength $series] [lindex $latest 0] $recovery $removal $widest]
  puts "path $domain $corner_name: [join $series { > }]"
  if {$timed < [llength $pins]} { fail "$domain reset: [expr {[llength $pins] - $timed}] of [llength $pins] pins untimed at the $corner_name corner" }
  if {[llength $spread] > 1} { fail "$domain reset: pins sit behind $series_range cells, not one number" }
  if {$widest > $fanout_limit} { fail "$domain reset: a net drives $widest pins, over $fanout_limit" }
  if {[llength $foreign]} {
    fail "$domain reset: [llength $foreign] cells not built by the reset tree stage, first [lindex $foreign 0]"
  }
  if {$recovery < 0} { fail "$domain reset: recovery slack $recovery ns at the $corner_name corner" }
  if {$removal < 0} { fail "$domain reset: removal slack $removal ns at the $corner_name corner" }
}

if {$failures} { exit 1 }
puts "PASS $check $corner_name"
