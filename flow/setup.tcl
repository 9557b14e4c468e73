# LIBRARIES AND WIRES
# The kit's views as the flow platform keeps them, which sign-off reads too.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
source flow/settings.tcl
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

proc set_wire_values {} {
  source $::views/setRC.tcl
}

set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set flop_masters {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }
proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} { lappend found $inst }
  }
  return $found
}

proc read_stage {name} {
  read_db $::build/layout/$name.odb
  set_routing_layers -signal [join $::signal_layers -]
}
