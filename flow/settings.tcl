# FLOORPLAN TARGETS
set target_utilization 0.53
set aspect_ratio 1.5
set scan_swap_area 14.5                 ;# um2 a flop
set tree_and_repair 0.180               ;# routed over scan-swapped area, clock-gated netlist, run r16
set die_margin 30.24
set chip_core {2574.72 1716.12}         ;# core of the chip's outline, pin map and supply taps
set utilization_limits {0.525 0.535}
set channel_fill 0.70                  ;# of the router's tracks on Metal3 and Metal5
set placed_utilization_band {0.48 0.58} ;# before the tree and hold buffers

# SPARES
# One group of spare cells stands at each point of an even lattice over the logic area, its inputs
# tied through tie cells that it shares, eight inputs to a tie cell.
set spare_share 0.01                    ;# of the routed cell area
set spare_group {
  sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_mux2_1 sg13g2_sdfbbp_1 sg13g2_sdfbbp_1
}

# MACRO ROWS
set macro_orientations {R0 MX}

# PINS
set pin_edges {
  west  {pix_*}
  east  {code_*}
  south {axi_* apb_*}
  north {sns_* scan_* test_mode tap_* clk rst_n}
}
set pin_reference views/release_1_1/ocmp.lef   ;# edges, layers and order of the pins
set pin_layers {
  west  {Metal3}
  east  {Metal3}
  south {Metal2 Metal4}
  north {Metal2 Metal4}
}

# PORTS AND SCAN
set port_buffer sg13g2_buf_4

# TIMING MODES
# Each mode reads its files in sign-off's order. The root gate file comes first in the test modes,
# so that their port budgets count from the registers behind the gates.
set timing_modes {func mbist capture shift}
set mode_constraints {
  func    {ocmp_func.sdc}
  mbist   {ocmp_mbist.sdc}
  capture {test_root_gates.sdc ocmp_capture.sdc}
  shift   {test_root_gates.sdc ocmp_shift.sdc}
}

# RESET TREE
set reset_synchronizers {core u_core_rst apb u_apb_rst tap u_tap_rst}
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_slew 0.6                  ;# ns, estimated at the slow corner
set wire_resistance 2.07e-3              ;# kOhm/um, as the flow's estimates
set wire_capacitance 1.73e-4             ;# pF/um

# CLOCK TREE
set macro_pin_clearance 3               ;# rows kept free in front of the macros' pins
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_span 110.0               ;# um, under the macro's height of 118.8
set sram_clock_buffer sg13g2_buf_16
set sram_clock_first_buffer sg13g2_buf_8
set sram_clock_step 700.0              ;# um between the buffers of a macro's clock chain
set sram_clock_lead 0.62                ;# ns of the registers' mean latency over the macros', slow corner
set register_trunk_buffer sg13g2_buf_4
set clock_leaf_buffer sg13g2_buf_4

# REPAIR AFTER THE TREE
set setup_margin 0.1
set hold_margin 0.1
set routed_setup_margin 0.4
set routed_limit_margin 25       ;# percent of the slew and capacitance limits
set rerouted_cap_margin 35       ;# percent, after the reroute of the repaired nets

# ECO ON THE ROUTED LAYOUT
# Sign-off's timer reads paths with slews near 1 ns up to 0.2 ns later than the router's timer,
# so the ECO repairs setup to 0.4 ns for the goal of 0.15 ns, and hold to 0.08 ns for 0.05 ns.
set eco_setup_margin 0.4
set eco_hold_margin 0.08

# ROUTING
set signal_layers {Metal2 Metal5}
set routing_adjustments {Metal2 0.3 Metal3 0.2 Metal4-Metal5 0.0}
set quiet_spacing 1.0                   ;# um on Metal2 to Metal5, two free tracks or more a side
set quiet_net_length 70.0               ;# um of a reset or held net's span
set quiet_taper_share 0.25              ;# of a quiet net's wire at the default rule, routed again
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
