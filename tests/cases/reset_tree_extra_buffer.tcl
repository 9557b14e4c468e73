# A layout in which a later repair put one more buffer on a leaf of the core reset tree.
set block [ord::get_db_block]
set leaf [$block findInst reset_tree_core_1_0]
set net [[$leaf findITerm X] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] repair_reset_buffer]
$buffer setLocation {*}[$leaf getLocation]
$buffer setPlacementStatus PLACED
set buffered [odb::dbNet_create $block repair_reset_buffer_net]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $buffered
puts "a buffer after [$leaf getName]"
