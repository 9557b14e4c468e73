# ROOT GATES IN TEST MODES
# The functional enable of every root gate is masked by test_mode, so it is constant low in capture
# and shift. The timer then takes each gate's output as constant and leaves every register behind it
# unclocked, because it does not read the test enable that opens the gate for the group being
# captured or shifted. The functional enables are held high here instead, which times the clock
# through the gates exactly as an open test enable passes it. The file is read ahead of the mode's
# constraints, so that their port budgets count from the registers behind the gates. Synthesis and
# the layout flow do not read it: run r11's layout was repaired without the paths that it brings in.
#
# Only the root gates in the clock and reset unit are held. The clock gates that synthesis infers
# keep their functional enables, which capture uses and times, and scan_en opens them in shift.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 && full_name =~ u_clk_rst.*"] -filter "lib_pin_name == GATE"]
