# RESET INPUTS
# The core reset is asserted asynchronously and released through a synchronizer, so the port is
# bounded to one core period at the recovery checks and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# Release passes the core synchronizer, so the port has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# In test modes the APB reset has an input delay and is timed against the clock of its registers.
if {!$apb_reset_clocked} {
  # The APB reset is asynchronous like the core reset, bounded to one period of the registers it clears.
  set_max_delay -ignore_clock_latency $apb_register_period -from [get_ports apb_presetn]
  # Release passes the APB synchronizer, so the port has no hold relation to any clock.
  set_false_path -hold -from [get_ports apb_presetn]
}
# The TAP reset is asynchronous to every clock, bounded to one TCK period.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports tap_trst_n]
# Release passes the TAP synchronizer, so the port has no hold relation to any clock.
set_false_path -hold -from [get_ports tap_trst_n]
