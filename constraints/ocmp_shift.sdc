# CLOCKS
set core_period 10.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]
set root_gate_group {g_group\[([0-3])\]}
source constraints/shift_clocks.sdc

# MODE
# Scan shift: the APB clock mux selects the group 3 root gate and the reset muxes select the ports.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes the previous flop of its chain.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# PORT BUDGETS
# The tester drives and samples functional ports on its own 10 ns clock, which reaches every group's
# root gates, so these ports take half the tester period.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set half_period [expr {0.5 * $core_period}]
foreach {direction ports} {
  input {pix_valid pix_data[*] pix_sof pix_eol sns_valid sns_data[*] sns_first sns_skip sns_line[*] sns_color[*]
         axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*]
         axi_rlast axi_rvalid scan_en test_mode}
  output {pix_ready sns_ready code_valid code_data[*] code_sof code_eol
          axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*]
          axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
          axi_arvalid axi_rready}
} {
  set_${direction}_delay {*}$core_reference -max $half_period [get_ports $ports]
  set_${direction}_delay {*}$core_reference -min 0.0 [get_ports $ports]
}

# Chains 4g to 4g+3 belong to scan group g and shift on its clock.
foreach group {0 1 2 3} {
  set group_reference [at_mean_arrival shift_g$group]
  set chains [lmap chain {0 1 2 3} { expr {4 * $group + $chain} }]
  set group_inputs [get_ports [lmap chain $chains { string cat scan_in\[ $chain \] }]]
  set group_outputs [get_ports [lmap chain $chains { string cat scan_out\[ $chain \] }]]
  set_input_delay {*}$group_reference -max 20.0 $group_inputs
  set_input_delay {*}$group_reference -min 0.0 $group_inputs
  set_output_delay {*}$group_reference -max 20.0 $group_outputs
  set_output_delay {*}$group_reference -min 0.0 $group_outputs
}

# The APB registers run on the group 3 clock in test modes.
set apb_reference [at_mean_arrival shift_g3]
set apb_budget 20.0
source constraints/apb_ports.sdc
# The reset mux passes apb_presetn straight to the APB registers in test modes, so the tester drives
# it like the other APB inputs.
set_input_delay {*}$apb_reference -max $apb_budget [get_ports apb_presetn]
set_input_delay {*}$apb_reference -min 0.0 [get_ports apb_presetn]
source constraints/tap_ports.sdc
set apb_reset_clocked 1
source constraints/resets.sdc

# CROSSINGS
set core_clocks {clk shift_g0 shift_g1 shift_g2 shift_g3}
source constraints/crossings_tap.sdc
