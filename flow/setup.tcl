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

# QUIET NETS
# The reset trees and the trees that hold flops' clear pins high keep their level while the logic
# around them switches, and a long one beside signal wires couples a glitch into its receivers. So
# each such net longer than quiet_net_length gets quiet_spacing to its neighbours, before it is
# first routed. The nets are found as the own check coupling_glitch finds them: back from every
# clear and set pin through buffers, inverters and the test muxes, up to a port, a synchronizer or
# a tie cell.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} { return 0.0 }
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc space_quiet_nets {} {
  set block [ord::get_db_block]
  set quiet_rule [$block findNonDefaultRule QUIET_SPACING]
  if {$quiet_rule eq "NULL"} {
    set quiet_rule [odb::dbTechNonDefaultRule_create $block QUIET_SPACING]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set layer [[ord::get_db_tech] findLayer $name]
      set rule [odb::dbTechLayerRule_create $quiet_rule $layer]
      $rule setWidth [$layer getWidth]
      $rule setSpacing [expr {$name eq "Metal1" ? [$layer getSpacing] : [dbu $::quiet_spacing]}]
    }
  }

  set quiet {}
  set queue {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $quiet [$net getName]]} continue
    set driver [driver_of $net]
    set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sg13g2_tie* $master]} continue
    dict set quiet [$net getName] $net
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend queue [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_mux2* $master]} {
      lappend queue [[[$driver getInst] findITerm A0] getNet] [[[$driver getInst] findITerm A1] getNet]
    }
  }

  # A net that already has wires keeps them as they are.
  set spaced 0
  set added 0
  dict for {name net} $quiet {
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr spaced
    } elseif {[$net getWire] eq "NULL" && [net_span $net] > $::quiet_net_length} {
      $net setNonDefaultRule $quiet_rule
      incr spaced
      incr added
    }
  }
  puts "quiet nets: $spaced of [dict size $quiet] keep $::quiet_spacing um, $added of them new"
}
