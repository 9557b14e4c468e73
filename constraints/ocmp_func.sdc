# CLOCKS
set core_period 7.272
set apb_period 20.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

# MODE
# Functional mode: scan muxes and the APB clock mux select the functional inputs.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
source constraints/macro_pins.sdc
# The memory BIST engine is idle in this mode, so the macros' BIST port checks are left to the mbist mode.
set_case_analysis 0 $sram_bist_enables

source constraints/environment.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
source constraints/core_ports.sdc
set apb_reference [at_mean_arrival apb_pclk]
set apb_budget [expr {0.5 * $apb_period}]
source constraints/apb_ports.sdc
source constraints/tap_ports.sdc
set test_reference $core_reference
set test_budget [expr {0.5 * $core_period}]
source constraints/test_ports.sdc
set apb_register_period $apb_period
set apb_reset_clocked 0
source constraints/resets.sdc

# CROSSINGS
source constraints/crossings_apb.sdc
set core_clocks clk
source constraints/crossings_tap.sdc
