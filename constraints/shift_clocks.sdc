# SHIFT GROUP CLOCKS
set root_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ u_clk_rst.*"]
foreach group {0 1 2 3} {
  set group_gates {}
  foreach gate $root_gates {
    if {[regexp $root_gate_group [string map {\\ {}} [get_full_name $gate]] -> found] && $found == $group} {
      lappend group_gates $gate
    }
  }
  set first_edge [expr {2 * $group + 1}]
  # Group g's root gates pass tester edge 4n+g only, so the group clock rises at 10g ns in a 40 ns cycle.
  create_generated_clock -name shift_g$group -source [get_ports clk] -master_clock clk \
    -edges [list $first_edge [expr {$first_edge + 1}] [expr {$first_edge + 8}]] \
    [get_pins -of_objects $group_gates -filter "lib_pin_name == GCLK"]
}
