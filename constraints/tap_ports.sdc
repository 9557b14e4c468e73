# TAP PORT, NORTH
set tap_reference [at_mean_arrival tap_tck]
set_input_delay {*}$tap_reference -max 25.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_reference -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_reference -clock_fall -max 25.0 [get_ports tap_tdo]
set_output_delay {*}$tap_reference -clock_fall -min 0.0 [get_ports tap_tdo]
