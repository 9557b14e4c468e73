# A layout in which one scan flop is clocked through a delay cell behind its leaf.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] late_clock]
$cell setLocation {*}[$register getLocation]
$cell setPlacementStatus PLACED
[$cell findITerm A] connect $net
$clock_pin disconnect
set late [odb::dbNet_create $block late_clock_net]
[$cell findITerm X] connect $late
$clock_pin connect $late
puts "[$register getName] clocked through a delay cell"
