# A leaf whose driver stands north of a macro and one of whose registers stands south of it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
set box [$macro getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set clearance [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
$driver setLocation $x [expr {[$box yMax] + $clearance}]
$register setLocation $x [expr {[$box yMin] - $clearance}]
puts "[$register getName] moved south of [$macro getName], its leaf driver [$driver getName] north of it"
