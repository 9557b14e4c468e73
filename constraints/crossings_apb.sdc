# APB AND CORE
# The APB and core domains meet only at synchronizers and at words held until a synchronized
# handshake, so each direction is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
# Asynchronous crossing from APB to the core: no hold relation between the clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Status words and synchronizer inputs from the core to APB, bounded like the other direction.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
# Asynchronous crossing from the core to APB: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
