set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff $::env(HANDOFF)
set scratch $::env(HANDOFF_SCRATCH)
set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set_thread_count $::env(THREADS)

# ONE CORNER
# Every view is written in a session with only its own corner's libraries, because with several
# corners loaded the fast view takes the slow corner's delays.
set libraries [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
} $corner]
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
foreach library $libraries { read_liberty $views/lib/$library.lib }
read_verilog $handoff/ocmp.v
link_design ocmp
read_spef $handoff/ocmp_$corner.spef
set port_slews $scratch/port_slews_$corner.tcl

# SIGNED-OFF CONSTRAINTS
# The mode's SDC as sign-off reads it, with port budgets against the reference registers that this
# layout's clock arrivals choose. The functional session also keeps the slew that the SDC's port
# drivers give at each input, for the abstracts.
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  if {$mode in {capture shift}} { read_sdc constraints/test_root_gates.sdc }
  read_sdc constraints/ocmp_$mode.sdc
  write_sdc -no_timestamp $handoff/ocmp_${mode}_$corner.sdc
  if {$mode eq "func"} {
    set channel [open $port_slews.new w]
    foreach port [get_ports -filter "direction == input"] {
      foreach edge {rise fall} {
        foreach side {min max} {
          puts $channel [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $edge $side \
            [get_property $port slew_${side}_$edge] [get_full_name $port]]
        }
      }
    }
    close $channel
    file rename -force $port_slews.new $port_slews
  }
  puts "wrote $handoff/ocmp_${mode}_$corner.sdc"
  exit
}

# CONSTRAINTS OF THE ABSTRACT
# The model would count the SDC's port drivers into every arc, and the chip's own drivers would
# then be counted a second time. The drivers are left out, and each input takes the slew that its
# driver gave in the signed-off session, so that the first gates see the same edge. The output
# loads are left out as well. The model writer sets them aside itself, but the reduced parasitics
# of the first timing keep them, so the clock-to-output arcs would carry the SDC's load besides
# the chip's own.
proc set_driving_cell {args} {}
proc set_load {args} {}
if {![file readable $port_slews]} { error "no port slews at $port_slews: write the functional SDC first" }

# SHIFT GROUP CLOCKS
# The shift mode's group clocks are generated on the root gates' outputs, inside the block, where
# no Liberty arc can name them. Its abstract is written with them taken out, so that the scan ports
# are timed against clk itself, and the chain description gives the edge that clocks each group.
# Port budgets then stay against the clocks at the ports, because a deleted clock would take input
# delays with reference pins along, which the timer does not survive.
set fold_group_clocks [expr {$mode eq "shift"}]
set ::clock_tree_built [expr {!$fold_group_clocks}]
if {$mode in {capture shift}} { read_sdc constraints/test_root_gates.sdc }
read_sdc constraints/ocmp_$mode.sdc
source $port_slews
if {$fold_group_clocks} {
  delete_generated_clock [get_clocks shift_g*]
  set_propagated_clock [all_clocks]
}

# RESETS
# Sign-off bounds each reset by a maximum delay without the clock's latency, and takes no hold
# check from it. The model is written without those bounds, so that it carries every reset's
# recovery and removal against its clock pin.
foreach reset {rst_n apb_presetn tap_trst_n} {
  unset_path_exceptions -setup -from [get_ports $reset]
  unset_path_exceptions -hold -from [get_ports $reset]
}

# TIMING MODEL
set model $scratch/ocmp_${mode}_$corner.lib
write_timing_model -library_name ocmp_${mode}_$corner -cell_name ocmp $model.new
set channel [open $model.new]
set text [read $channel]
close $channel
set channel [open $model w]
puts $channel "/* Written by flow/handoff_timing.tcl from the final layout: mode $mode, corner $corner */"
puts -nonewline $channel $text
close $channel
file delete $model.new
puts "wrote $model"
