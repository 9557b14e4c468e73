set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(MODE)
set corner $::env(CORNER)
set design $::env(DESIGN)
set out $::env(PORT_TIMING)
set check handoff_agreement
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

proc give_up {text} {
  puts "FAIL $::check: $text"
  exit 1
}
# The clock of the registers that each reset releases: in test modes the reset muxes pass the
# APB reset to registers on the group 3 root gate.
proc reset_clocks {mode} {
  list rst_n clk tap_trst_n tap_tck apb_presetn [expr {$mode in {func mbist} ? "apb_pclk" : "clk"}]
}
proc need_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    give_up "cannot read $variable [expr {[info exists ::env($variable)] ? $::env($variable) : {(unset)}}]"
  }
  return $::env($variable)
}

set libraries [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
} $corner]
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
foreach library $libraries { read_liberty $views/lib/$library.lib }

# DESIGN UNDER COMPARISON
# The flat block is timed from its netlist and parasitics. The top holds the block once, as the
# abstract's LEF and Liberty, with its ports wired straight to the top's ports of the same names.
if {$design eq "flat"} {
  read_verilog [need_file NETLIST]
  if {[catch {link_design ocmp} message]} { give_up "the block does not link: $message" }
  read_spef [need_file SPEF]
} else {
  read_lef [need_file ABSTRACT_LEF]
  if {[catch {read_liberty [need_file ABSTRACT_LIB]} message]} { give_up "cannot read the timing abstract: $message" }
  set buses {}
  set singles {}
  set directions {}
  foreach master [[lindex [[ord::get_db] getLibs] end] getMasters] {
    if {[$master getName] ne "ocmp"} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
      } else {
        lappend singles $name
        dict set directions $name $direction
      }
    }
  }
  if {![dict size $directions]} { give_up "the abstract's LEF has no macro ocmp" }
  set wrapper $::env(SCRATCH)/ocmp_top_$corner.v
  set channel [open $wrapper w]
  puts $channel "module ocmp_top ([join [dict keys $directions] {, }]);"
  dict for {base indices} $buses {
    puts $channel "  [dict get $directions $base] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
  }
  foreach name $singles { puts $channel "  [dict get $directions $name] $name;" }
  puts $channel "  ocmp u_block ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {[catch {link_design ocmp_top} message]} { give_up "the top does not link: $message" }
}

# CONSTRAINTS
# Both designs take the mode's port constraints with budgets against the clock at its port, and
# without derates, which the abstract leaves to the chip. Each input takes the slew that the
# signed-off driver gives it instead of the driver, because the abstract holds a port's wires as
# one capacitance, and a driver into it is timed apart from the block. The flat block reads the
# mode's SDC and writes what the top may read of it: every command that names only ports and clocks.
set port_sdc $::env(SCRATCH)/ports_${mode}_$corner.sdc
if {$design eq "flat"} {
  proc set_driving_cell {args} {}
  if {$mode in {capture shift}} { read_sdc constraints/test_root_gates.sdc }
  read_sdc constraints/ocmp_$mode.sdc
  source [need_file PORT_SLEWS]
  # The shift abstract times the scan and APB ports against clk, with the group clocks folded into
  # it, so the block is timed the same way here, with the half tester period of the other ports.
  if {$mode eq "shift"} {
    delete_generated_clock [get_clocks shift_g*]
    set inputs [get_ports {scan_in[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
    set outputs [get_ports {scan_out[*] apb_prdata[*] apb_pready apb_pslverr}]
    foreach side {min max} budget [list 0.0 [expr {0.5 * [get_property [get_clocks clk] period]}]] {
      set_input_delay -clock clk -$side $budget $inputs
      set_output_delay -clock clk -$side $budget $outputs
    }
  }
  # Sign-off bounds each reset by a maximum delay that leaves out the clock's latency, which no
  # Liberty check can carry. Both sides time the resets here from an input delay of zero against
  # the clock of the registers that they release, so that the abstract's recovery and removal
  # arcs are compared with the block.
  foreach {reset clock} [reset_clocks $mode] {
    unset_path_exceptions -setup -from [get_ports $reset]
    unset_path_exceptions -hold -from [get_ports $reset]
    foreach side {min max} { set_input_delay -clock $clock -$side 0.0 [get_ports $reset] }
  }
  set_propagated_clock [all_clocks]
  unset_timing_derate
  write_sdc -no_timestamp $port_sdc.all
  set channel [open $port_sdc.all]
  set commands [split [string map [list "\\\n" ""] [read $channel]] \n]
  close $channel
  set channel [open $port_sdc w]
  set budgets {}
  foreach command $commands {
    if {[regexp {get_(pins|cells|nets)|^current_design} $command]} continue
    puts $channel $command
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]} $command -> direction names]} {
      foreach port [get_ports $names] { dict set budgets [get_full_name $port] 1 }
    }
  }
  close $channel
} else {
  if {![file readable $port_sdc]} { give_up "no port constraints from the flat block at $port_sdc" }
  read_sdc $port_sdc
}

# SLACK AT EACH PORT
# Setup and hold slack of the worst path through each port, and the clock's latency to the block's
# registers as the top sees it at the clock port. The flat block also says whether the mode gives
# the port a budget, holds it constant, or leaves it unread.
set channel [open $out w]
puts $channel "# design $design mode $mode corner $corner"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  set object [get_ports $port]
  set pin [sta::get_port_pin_error port $object]
  if {[sta::is_clock_src $pin]} continue
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  set budget -
  if {$design eq "flat"} {
    set budget [expr {[dict exists $budgets $port] ? "budget" : "none"}]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set budget constant
    }
    # An unread input reaches no pin of the block.
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet $port]]]} {
      set setup INF
      set hold INF
      set budget unread
    }
  }
  puts $channel "$port\t[get_property $object direction]\t$setup\t$hold\t$budget"
}
close $channel
puts "wrote $out"
