source flow/setup.tcl
source flow/scenes.tcl
read_stage 4_2_cts_repair
define_scenes
set_wire_values
set block [ord::get_db_block]
set reports $build/reports/5_1_global_route
file mkdir $reports

# SRAM ANTENNA DIODES
# The macro's LEF has no antenna values, so the router cannot judge the nets at its edge. Each
# macro input driven by logic, and each gate that a macro output drives, gets a diode beside it.
# The diodes of the inputs stand a few rows off the pins, so the rows in front of them stay free.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master antenna_sram_$::diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach macro [sram_instances] {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} continue
      set box [$iterm getBBox]
      set macro_box [$macro getBBox]
      set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
      set y [expr {[$box yCenter] < [$macro_box yCenter] ? [$macro_box yMin] - ($macro_pin_clearance + 1) * $row_height
                                                        : [$macro_box yMax] + $macro_pin_clearance * $row_height}]
      add_diode $net [$box xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $macro} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
global_connect
detailed_placement
puts "SRAM antenna diodes: $diodes"

# GLOBAL ROUTE
# The adjustments leave Metal2 and Metal3 some room for pin access, and none on Metal4 and Metal5,
# because the strap vias and the channel mouths took the last tracks of the vertical layers and the
# detailed router cleared every route with the tracks left.
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
space_quiet_nets
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes $reports/routed.txt

# REPAIR ON THE ROUTES
# Sign-off extracts the slow corner with 12% more capacitance than the estimates, and long nets
# read slower still there, so slew and load keep a margin before and after setup repair, and setup
# is repaired to a margin.
global_route -start_incremental
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
space_quiet_nets
global_route -end_incremental

# REPAIR ON THE REROUTED NETS
# The reroute stretches nets that leave the macro channels through their crowded mouths, the capture
# registers' outputs most, so these are repaired once more on their new routes. Detailed routing and
# extraction still add about 30% to such a net's load, hence the wider margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $routed_limit_margin -cap_margin $rerouted_cap_margin
detailed_placement
space_quiet_nets
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin 30
check_antennas -report_file $reports/antenna.txt

# FILL
# Plain fill cells only, because decap cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_scenes $reports/after.txt

write_db $build/layout/5_1_global_route.odb
