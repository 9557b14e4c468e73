# MACRO ROWS
# Corner, row and orientation of each kind of SRAM. Pins are on the bottom edge in R0, so edge and
# middle rows face each other across the channel and the inner rows face the band. Even tiles and
# state SRAMs 0 and 2 stand on the west edge, odd tiles and state SRAMs 1 and 3 on the east.
set macro_rows {
  tile_w      {south edge   MX}
  tile_r      {south middle R0}
  state_south {south inner  MX}
  state_north {north inner  R0}
  tile_g      {north middle MX}
  tile_b      {north edge   R0}
}

proc macro_row {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {tile_([wrgb])_(even|odd)} $name -> color parity]} {
    return [list tile_$color [expr {$parity eq "even" ? "west" : "east"}]]
  }
  if {[regexp {state_([0-3])} $name -> index]} {
    return [list [expr {$index < 2 ? "state_south" : "state_north"}] [expr {$index % 2 ? "east" : "west"}]]
  }
  error "no macro row for $name"
}
