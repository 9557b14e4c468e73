# FLOORPLAN TARGETS
set target_utilization 0.53
set aspect_ratio 1.5
set scan_swap_area 14.5                 ;# um2 a flop
set tree_and_repair 0.20
set die_margin 30.24
set channel_fill 0.70
set placed_utilization_band {0.48 0.58} ;# before the tree and hold buffers

# MACRO ROWS
set macro_orientations {R0 MX}

# PINS
set pin_edges {
  west  {pix_*}
  east  {code_*}
  south {axi_* apb_*}
  north {sns_* scan_* test_mode tap_* clk rst_n}
}
set pin_layers {
  west  {Metal3}
  east  {Metal3}
  south {Metal2 Metal4}
  north {Metal2 Metal4}
}

# ROUTING
set signal_layers {Metal2 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
