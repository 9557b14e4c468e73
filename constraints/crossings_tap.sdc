# TAP AND CORE
# The TAP and the core meet only at synchronizers and at words held until a synchronized
# handshake, so each direction is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tap_tck] -to [get_clocks $core_clocks]
# Asynchronous crossing from the TAP to the core: no hold relation between the clocks.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks $core_clocks]
# BIST status from the core to the TAP, bounded like the other direction.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clocks] -to [get_clocks tap_tck]
# Asynchronous crossing from the core to the TAP: no hold relation between the clocks.
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks tap_tck]
