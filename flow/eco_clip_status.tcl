source flow/setup.tcl
set out $::env(ECO_OUT)
read_def $::env(START_DEF)
source $::env(ECO_PLAN)
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc find_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { error "no instance $instance" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $instance" }
  return $iterm
}

proc layers_of {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} { return $layers }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] { lappend layers [[$box getTechLayer] getName] }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# NETLIST CHANGE
# Every pin that the plan names leaves its net, which then loses that pin, and joins its new net.
# A net that only gains pins keeps its wires and gets a branch to its nearest pin; a net that loses
# a pin is routed anew, and so is every new net.
set added {}
set losing {}
set gaining {}
proc rewire {instance pin reference} {
  set iterm [find_iterm $instance $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::losing [$old getName] 1
    $iterm disconnect
  }
  lassign $reference kind name
  if {$kind eq "new"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      dict set ::added $name 1
    }
  } else {
    set net [find_net $name]
    dict lappend ::gaining $name $iterm
  }
  $iterm connect $net
}

foreach cell $eco_cells {
  lassign $cell role spare master connections
  set inst [$block findInst $spare]
  if {[[$inst getMaster] getName] ne $master} { error "$spare is not a $master" }
  foreach connection $connections {
    lassign $connection pin reference
    rewire $spare $pin $reference
  }
}
set flag [lindex $eco_flag 0]
foreach connection [lrange $eco_flag 1 end] {
  lassign $connection pin reference
  rewire $flag $pin $reference
}
foreach connection $eco_rewire {
  lassign $connection instance pin reference
  rewire $instance $pin $reference
}

# A net that gains a pin here and loses one elsewhere is routed anew.
set whole [lsort -unique [concat [dict keys $added] [dict keys $losing]]]
foreach name [dict keys $gaining] {
  if {$name in $whole} { dict unset gaining $name }
}
# RESPACED NETS
# Reset and held nets that the coupling glitch bound finds over its bar are routed anew with a wider
# spacing rule (ECO_RESPACE, lines "net NAME" and "spacing LAYER MICRONS"). The router routes a
# whole net between its pins, so a respaced net with wires on Metal5 loses them; that needs the line
# "leave Metal5" in the file, and each Metal5 and Via4 shape that such a net loses is written to
# held_layer_changes.txt. No respaced net may have wires above Metal5.
proc held_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $found }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend found [list Via4 [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } elseif {[[$shape getTechLayer] getName] eq "Metal5"} {
      lappend found [list Metal5 wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

set respaced {}
set respace_spacing {}
set leave_metal5 0
if {[info exists ::env(ECO_RESPACE)] && $::env(ECO_RESPACE) ne ""} {
  set changes [open $out/held_layer_changes.txt w]
  puts $changes "# Metal5 and Via4 shapes of the start layout that respaced nets lose (flow/eco_clip_status.tcl)"
  puts $changes "# net layer shape x1 y1 x2 y2 (um)"
  set respace_file [open $::env(ECO_RESPACE)]
  foreach line [split [read $respace_file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch -- [lindex $line 0] {
      leave {
        if {[lindex $line 1] ne "Metal5"} { error "$::env(ECO_RESPACE): not understood: $line" }
        set leave_metal5 1
      }
      net {
        set name [lindex $line 1]
        set net [find_net $name]
        foreach layer [layers_of $net] {
          if {$layer ni {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 Cont GatPoly}} {
            error "the respaced net $name has wires on $layer, a held mask"
          }
        }
        set lost [held_shapes $net]
        if {[llength $lost] && !$leave_metal5} {
          error "the respaced net $name has wires on Metal5 or Via4, and $::env(ECO_RESPACE) does not let it leave Metal5"
        }
        set counts {Metal5 0 Via4 0}
        foreach shape $lost {
          lassign $shape layer kind x1 y1 x2 y2
          dict incr counts $layer
          puts $changes [format "%s %s %s %.3f %.3f %.3f %.3f" $name $layer $kind [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
        }
        if {[llength $lost]} {
          puts "ECO: respaced net $name leaves Metal5: [dict get $counts Metal5] Metal5 wires and [dict get $counts Via4] Via4 vias"
        }
        if {$name ni $whole} { lappend whole $name }
        if {[dict exists $gaining $name]} { dict unset gaining $name }
        lappend respaced $name
      }
      spacing { dict set respace_spacing [lindex $line 1] [lindex $line 2] }
      default { error "$::env(ECO_RESPACE): not understood: $line" }
    }
  }
  close $respace_file
  close $changes
}

foreach name [concat $whole [dict keys $gaining]] {
  set net [find_net $name]
  set kind [expr {$name in $respaced ? "respaced" : $name in $whole ? "rerouted" : "branch"}]
  puts "ECO: touched net $name ($kind, [llength [$net getITerms]] pins) on layers [layers_of $net]"
}

foreach name $whole {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $out/ocmp_patched.def

# SCRATCH SESSION FOR THE ROUTER
# The router must move no other wire, so every held net becomes a special net whose wires are
# fixed shapes. Each gained pin gets a net of its own with the nearest pin of the net that it
# joins, whose shapes on that pin are left out so that the branch can reach it.
proc pin_boxes {iterm branch} {
  set box [$iterm getBBox]
  list [list $branch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Shapes of the joined net within a micron of the start pin are left out on every layer, so that
# the branch can take the pin's access point and leave it on the old wire's own tracks.
proc touches {x1 y1 x2 y2 boxes} {
  set margin 1000
  foreach box $boxes {
    lassign $box branch px1 py1 px2 py2
    if {$x1 <= $px2 + $margin && $px1 - $margin <= $x2 && $y1 <= $py2 + $margin && $py1 - $margin <= $y2} { return $branch }
  }
  return ""
}


proc center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A pin whose access point lies within spacing of another net's wires in the held layout is not
# taken as a branch's start (ECO_AVOID, lines "pin INSTANCE/PIN"; the plan reads its "spare" lines).
set avoided {}
if {[info exists ::env(ECO_AVOID)]} {
  set avoid_file [open $::env(ECO_AVOID)]
  foreach line [split [read $avoid_file] \n] {
    if {[lindex $line 0] eq "pin"} { lappend avoided [lindex $line 1] }
  }
  close $avoid_file
}

set branches {}
set starts {}
set skipped {}
set file [open $out/route_list.txt w]
foreach name $whole { puts $file "whole $name" }
foreach name [dict keys $gaining] {
  set net [find_net $name]
  set count 0
  foreach iterm [dict get $gaining $name] {
    lassign [center $iterm] x y
    set nearest ""
    set best -1
    foreach other [$net getITerms] {
      if {$other in [dict get $gaining $name]} continue
      if {"[[$other getInst] getName]/[[$other getMTerm] getName]" in $avoided} continue
      lassign [center $other] ox oy
      set length [expr {abs($ox - $x) + abs($oy - $y)}]
      # A driver's output pin is wide and easy to reach, so it is preferred by up to 150 um.
      if {[$other getIoType] ne "OUTPUT"} { set length [expr {$length + 150000}] }
      if {$best < 0 || $length < $best} {
        set best $length
        set nearest $other
      }
    }
    if {$nearest eq ""} { error "net $name has no pin to branch from" }
    set branch [odb::dbNet_create $block "${name}__eco_branch_$count"]
    incr count
    lappend branches [list [$branch getName] $name]
    dict set skipped $name [concat [expr {[dict exists $skipped $name] ? [dict get $skipped $name] : {}}] [pin_boxes $nearest [$branch getName]]]
    $iterm disconnect
    $nearest disconnect
    $iterm connect $branch
    $nearest connect $branch
    set start [$nearest getBBox]
    puts $file "branch [$branch getName] $name [$start xMin] [$start yMin] [$start xMax] [$start yMax]"
    dict set starts [$branch getName] "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
    lassign [center $nearest] nx ny
    puts "ECO: branch of $name from [[$nearest getInst] getName]/[[$nearest getMTerm] getName] to [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [format %.0f [expr {(abs($nx - $x) + abs($ny - $y)) / 1000.0}]] um"
  }
}

close $file

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $whole || [string match *__eco_branch_* $name]} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set boxes [expr {[dict exists $skipped $name] ? [dict get $skipped $name] : {}}]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set bounds [$via getBBox]
      set x [expr {[$shape xMin] - [$bounds xMin]}]
      set y [expr {[$shape yMin] - [$bounds yMin]}]
      set keep 1
      foreach box [$via getBoxes] {
        if {[touches [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $boxes] ne ""} { set keep 0 }
      }
      if {$keep} { odb::dbSBox_create $swire $via $x $y NONE }
    } else {
      set layer [$shape getTechLayer]
      if {[touches [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $boxes] eq ""} {
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "ECO: $held nets held as fixed shapes, [llength $whole] routed anew, [llength $branches] branches"

# ROUTING
# Metal2 to Metal4 only, so that Metal5 and every layer above keep release 1.2's shapes.
# The held clock nets lose their double-spacing rule as fixed shapes, and a patch net that ran
# beside a clock trunk at the least spacing added 23 fF to it and took 20 ps from the worst setup
# path through the launch clock. So the routed nets keep the clock rule's spacing from every
# held wire, at the layers' default width.
set eco_rule [odb::dbTechNonDefaultRule_create $block ECO_SPACING]
foreach {name spacing} {Metal1 0 Metal2 0.56 Metal3 0.44 Metal4 0.56 Metal5 0} {
  set layer [[ord::get_db_tech] findLayer $name]
  set rule [odb::dbTechLayerRule_create $eco_rule $layer]
  $rule setWidth [$layer getWidth]
  $rule setSpacing [expr {$spacing > 0 ? round($spacing * 1000) : [$layer getSpacing]}]
  puts "ECO: routed nets keep [expr {[$rule getSpacing] / 1000.0}] um on $name"
}
set guard_rule ""
if {[llength $respaced]} {
  set guard_rule [odb::dbTechNonDefaultRule_create $block ECO_GUARD]
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set rule [odb::dbTechLayerRule_create $guard_rule $layer]
    $rule setWidth [$layer getWidth]
    set spacing [expr {[dict exists $respace_spacing $name] ? round([dict get $respace_spacing $name] * 1000) : [$layer getSpacing]}]
    $rule setSpacing $spacing
    puts "ECO: respaced nets keep [expr {$spacing / 1000.0}] um on $name"
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $respaced} {
    $net setNonDefaultRule $guard_rule
  } elseif {$name in $whole || [string match *__eco_branch_* $name]} {
    $net setNonDefaultRule $eco_rule
  }
}
set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -verbose 1 -output_drc $out/scratch_drc.rpt

# A branch that the router leaves against another net's held wires needs another start, and a
# spare whose pin the router cannot reach past them needs another spare.
proc spare_near {name x1 y1 x2 y2} {
  foreach iterm [[find_net $name] getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] <= $x2 + 2000 && $x1 - 2000 <= [$box xMax] && [$box yMin] <= $y2 + 2000 && $y1 - 2000 <= [$box yMax]} {
      return [$inst getName]
    }
  }
  return ""
}

set report [open $out/scratch_drc.rpt]
set blocked {}
set nets {}
foreach line [split [read $report] \n] {
  if {[regexp {srcs: (.*)} $line -> names]} {
    set nets {}
    foreach source $names { lappend nets [string map {\\ ""} [string range $source 4 end]] }
  }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  foreach source $nets {
    set parent $source
    regexp {^(.*)__eco_branch_\d+$} $source -> parent
    if {$parent eq $source && $source ni $whole} continue
    foreach other $nets {
      if {$other eq $source || $other eq $parent || [string match ${parent}__eco_branch_* $other] || $other in $whole} continue
      if {$parent ne $source} {
        puts "ECO: branch $source lies against net $other: add 'pin [dict get $starts $source]' to ECO_AVOID"
        dict set blocked $source 1
      } else {
        set spare [spare_near $source [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        puts "ECO: net $source lies against net $other at ($x1, $y1)[expr {$spare eq "" ? "" : ": add 'spare $spare' to ECO_AVOID"}]"
        dict set blocked $source 1
      }
    }
  }
}
close $report
if {[dict size $blocked]} { error "[dict size $blocked] routed nets lie against held wires" }

# Only the routed nets' wires are written: the held shapes stay in the patched layout.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $out/ocmp_scratch.def
