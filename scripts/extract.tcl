# SIGN-OFF PARASITICS
# Liberty and parasitics of one corner, as sign-off extracted them from the final layout. A driver
# without parasitics means that the file was extracted from another layout.
set corner $::env(CORNER)
set spef [need_file SPEF]

# The macro's fast view is the kit's -55 C one, which sign-off times with as well.
set corner_libraries {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
}
if {![dict exists $corner_libraries $corner]} { give_up "no Liberty files for the corner $corner" }
foreach library [dict get $corner_libraries $corner] { read_liberty $views/lib/$library.lib }

if {[catch {read_spef $spef} message]} { give_up "cannot read $spef: $message" }

# A driver without a load (an unread input port, a spare cell's output) has no wire to extract.
# The report names one driver a line, and the names are not Tcl lists.
proc loaded {driver} {
  set port [$::block findBTerm $driver]
  set pin [$::block findITerm $driver]
  if {$port ne "NULL"} { set net [$port getNet] } elseif {$pin ne "NULL"} { set net [$pin getNet] } else { return 1 }
  expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers\.} $text] || ![regexp {Found \d+ partially unannotated drivers\.} $text]} {
  give_up "no parasitic annotation report for $spef"
}
set missing {}
foreach line [split $text \n] {
  set driver [string trim $line]
  if {$driver ne "" && ![string match "Found *" $driver] && [loaded $driver]} { lappend missing $driver }
}
if {[llength $missing]} {
  give_up "[llength $missing] loaded drivers lack parasitics in $spef (the first is [lindex $missing 0]), so it is not of $layout"
}
puts "parasitics of the $corner corner from $spef"
