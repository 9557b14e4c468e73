# UNSCANNED FLOPS
# The TAP and its reset synchronizer run on TCK, and the shift stagger counter and the root gates'
# enable registers control the test, so these stay plain flops.
set scan_exceptions {u_tap_ctl.* u_clk_rst.u_tap_rst.* u_clk_rst.stagger* u_clk_rst.enable_*}

proc scan_exception {name} {
  set name [string map {\\ {}} $name]
  foreach pattern $::scan_exceptions {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
