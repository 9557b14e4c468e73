lassign $argv top out threads sdc
set sources [lrange $argv 4 end]

# LIBRARIES
# The kit's views as the flow platform keeps them, which sign-off reads too. The standard cells come
# first, since the first library sets the units.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# CELLS
# Scan flops come in after the floorplan and clock gates only where the RTL places them (kept by
# set_dont_touch below). Hold, three-state, latch and delay cells serve no logic here.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate4sd*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Registers keep their names, places and polarity so that the layout, the scan swap and the
# equivalence check see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_thread_count $threads

# CLOCK GATES
# Four or more registers that share an enable get the kit's gate with a test enable, and at most
# eight stand behind one gate, the size of a leaf of the tree. SCE is tied low here and joined to
# scan_en at the scan swap. The TAP and the clock and reset unit keep their multiplexers, because
# the TAP must not follow scan_en and the root gates' enable registers run on the ungated clock.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except {u_tap_ctl/* u_clk_rst/*}

# DESIGN
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
write_netlist -flat -paths $out/$top.v
