# A layout in which one scan flop's clock passes four delay cells more than its neighbours' does.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] late_clock_$stage]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "[$register getName] clocked through four delay cells"
