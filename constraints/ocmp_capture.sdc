# CLOCKS
set core_period 7.272
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

# MODE
# Scan capture: the APB clock mux selects the group 3 root gate and the reset muxes select the ports.
set_case_analysis 1 [get_ports test_mode]
# Scan capture: every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
source constraints/core_ports.sdc
set apb_reference $core_reference
set apb_budget [expr {0.5 * $core_period}]
source constraints/apb_ports.sdc
# The reset mux passes apb_presetn straight to the APB registers in test modes, so the tester drives
# it like the other APB inputs.
set_input_delay {*}$apb_reference -max $apb_budget [get_ports apb_presetn]
set_input_delay {*}$apb_reference -min 0.0 [get_ports apb_presetn]
source constraints/tap_ports.sdc
set test_reference $core_reference
set test_budget [expr {0.5 * $core_period}]
source constraints/test_ports.sdc
set apb_reset_clocked 1
source constraints/resets.sdc

# CROSSINGS
set core_clocks clk
source constraints/crossings_tap.sdc
