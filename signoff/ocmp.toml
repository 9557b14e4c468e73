include = "signoff/ocmp.limits.toml"
design = "design.json"

[files]
synth = "build/ocmp/synth/ocmp.v"
def = "build/ocmp/layout/ocmp_placed.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ocmp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ocmp_mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ocmp_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ocmp_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after the floorplan and are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clk_rst.enable_aon"]
modes = ["func", "mbist"]
reason = "the always-on gate's enable register is cleared by the port itself, because the core reset synchronizer behind that gate needs its clock to release; the register's data input is constant in each mode, so a late release only opens the gate one cycle later"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through a synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
modes = ["capture", "shift"]
reason = "in test modes a mux after each synchronizer selects the reset port, which the tester holds inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apb_up", "u_apb_regs.down_seen", "u_apb_regs.request_toggle"]
reason = "APB state and the request toggle enter the core through the two-flop synchronizer u_apb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.up_stages[3]", "u_apb_regs.link_up", "u_apb_regs.ack_toggle"]
reason = "core state and the acknowledge toggle enter the APB domain through the two-flop synchronizer u_core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_write", "u_apb_regs.hold_addr", "u_apb_regs.hold_wdata"]
reason = "request fields are held from the request toggle until its acknowledge, and the core reads them only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.resp_error", "u_apb_regs.resp_rdata"]
reason = "the response is held from the acknowledge toggle on, and APB reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_ctl.bist_start"]
reason = "the BIST start level enters the core through the two-flop synchronizer u_bist_start_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_busy", "u_mbist.bist_done", "u_mbist.bist_fail"]
reason = "BIST status enters the TAP domain through u_status_sync; the fail bits are read after done, when they no longer change"

[[crossing]]
scheme = "static"
from = ["u_tap_ctl.capture_group"]
modes = ["capture"]
reason = "the capture group is loaded through the TAP before the tester clocks a capture and holds while it does"
