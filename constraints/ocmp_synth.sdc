source constraints/ocmp_func.sdc

# RESET PORTS
# Synthesis keeps the hold multiplexer of every enable that lies behind a clear reached through a
# path with a timing exception, and every register is cleared from a reset port through its
# synchronizer's test bypass. For synthesis alone the reset ports are therefore timed as plain
# inputs of the clocks that they clear. The layout and sign-off keep the functional mode's
# exceptions.
set reset_ports [get_ports {rst_n apb_presetn tap_trst_n}]
unset_path_exceptions -from $reset_ports
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]
set_input_delay 0.0 -clock tap_tck [get_ports tap_trst_n]
