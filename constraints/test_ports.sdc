# SCAN AND TEST PORTS, NORTH
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$test_reference -max $test_budget $test_inputs
set_input_delay {*}$test_reference -min 0.0 $test_inputs
set_output_delay {*}$test_reference -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$test_reference -min 0.0 [get_ports {scan_out[*]}]
