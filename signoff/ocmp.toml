include = "signoff/ocmp.limits.toml"
design = "design.json"

[files]
synth = "build/ocmp/synth/ocmp.v"
def = "build/ocmp/layout/ocmp_final.def"
gds = "build/ocmp/layout/ocmp_final.gds"

# POWER
# The sustained run, fed only at the six TopMetal1 pins of each net where the chip's TopMetal2 taps
# land: one sixth, one half and five sixths of the die's width on the north and south edges. The
# outline follows the netlist, so make check-feeds holds these points to the routed layout, and with
# FEED_WRITE=1 writes them from it.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 429.20, 5.00], ["TopMetal1", 429.20, 1771.60], ["TopMetal1", 1307.60, 5.00], ["TopMetal1", 1307.60, 1771.60], ["TopMetal1", 2186.00, 5.00], ["TopMetal1", 2186.00, 1771.60]]
sources.VSS = [["TopMetal1", 449.20, 5.00], ["TopMetal1", 449.20, 1771.60], ["TopMetal1", 1327.60, 5.00], ["TopMetal1", 1327.60, 1771.60], ["TopMetal1", 2206.00, 5.00], ["TopMetal1", 2206.00, 1771.60]]

# DECKS
# The block has over 10,000 cells, so the sign-off command leaves the kit's extra rules and the
# density rules out, in a release run too.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ocmp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ocmp_mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/test_root_gates.sdc", "constraints/ocmp_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/test_root_gates.sdc", "constraints/ocmp_shift.sdc"]

# HAND-OFF VIEWS
# make handoff rebuilds them from the final layout.
[[rebuilt]]
committed = "views/ocmp.lef"
built = "build/ocmp/handoff/ocmp.lef"

[[rebuilt]]
committed = "views/ocmp_*.lib"
built = "build/ocmp/handoff/ocmp_*.lib"

[[rebuilt]]
committed = "views/spares.txt"
built = "build/ocmp/handoff/spares.txt"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "plain flops become scan flops after the floorplan, and the clock gates that synthesis inferred get scan_en on their test enables; after placement each flop, or each inferred gate with its flops, moves to its scan group's copy of its root gate, an inferred gate whose flops span two groups is copied for the second, and the flops are stitched into chains; the root gate copies differ only in their test enable, so they are compared with scan_en and test_mode low"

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

# The clip flag is a core register like ERROR: its clear comes from the held request fields and
# its value leaves through the held response, both covered below.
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

# FIXED AND UNUSED PORT BITS
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every AXI beat is 16 bytes, every burst is INCR and every write strobe is set, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the register bridge takes the address and data in the setup phase, when they are already stable, and ends the transfer with PREADY in the access phase"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "only one batch writes back at a time, and it retires when all of its write responses have arrived, whatever their ID"

# RUNS BESIDE THE TWELVE
# The bench holds twelve runs at most. The second axi run (other random latencies, ready patterns
# and pixel gaps) gave its place to the code ceiling run, and the meetings of a discarded first
# sample, of a clear of CTRL.UPDATE with the start of a batch, of a drain or disable with a line
# switch, a held write-back or a copy have runs of their own. They stand here, so that CI's
# mutants and coverage run them.
[[extra_bench]]
top = "ocmp_tb"
files = ["tb/apb_master.sv", "tb/axi_checker.sv", "tb/axi_dram.sv", "tb/tap_driver.sv", "tb/ocmp_tb.sv"]
plusargs = ["+test=axi +seed=2", "+test=update_clear", "+test=update_start", "+test=bist_switch", "+test=bist_hold", "+test=copy_disable"]

# FAULTS IN THE CODE CEILINGS AND THE CLIP FLAG
# Sign-off's draw of mutants held none in the code ceiling logic or in the CLIPPED flag, so these
# are planted in them and each must fail the bench.
[[fault]]
name = "ceilings_loaded_inside_a_line"
build = "sed -i -f tests/cases/ceiling_fault_loaded_inside_a_line.sed rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "eol_ends_no_line"
build = "sed -i -f tests/cases/ceiling_fault_eol_ends_no_line.sed rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "ceiling_bit_0_lost"
build = "sed -i -f tests/cases/ceiling_fault_ceiling_bit_0.sed rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "ceilings_reset_to_1022"
build = "sed -i -f tests/cases/ceiling_fault_reset_value.sed rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "code_max_w_writes_b"
build = "sed -i -f tests/cases/ceiling_fault_w_writes_b.sed rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "clip_set_ignores_valid"
build = "sed -i -f tests/cases/clip_fault_set_ignores_valid.sed rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "clip_any_write_clears"
build = "sed -i -f tests/cases/clip_fault_any_write_clears.sed rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "clip_not_sticky"
build = "sed -i -f tests/cases/clip_fault_not_sticky.sed rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "clip_strict_compare"
build = "sed -i -f tests/cases/clip_fault_strict_compare.sed rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "clip_clear_wins"
build = "sed -i -f tests/cases/clip_fault_clear_wins.sed rtl/apb_regs.sv"
fails = "bench"

# RELEASE 1.2 TARGETS
# Power and standard-cell area 5% below release 1.1's (run r14: 91.31 mW and 1,288,420 um2), and
# slack kept inside the specification's limits for later ECOs: 2% of the period in setup at the slow
# corner, and 0.05 ns of hold everywhere.
[[goal]]
figure = "power_mw"
max = 86.7

[[goal]]
figure = "cell_area_um2"
max = 1224000

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "setup_slack_capture_slow_1p08V_125C_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# OUTLINE
# The core holds the routed standard cells and the twelve macros (1,118,166 um2) at the
# specification's 53% within half a point, as the own check utilization measures it.
[[goal]]
figure = "routed_utilization"
value = "(cell_area_um2 + 1118166) / core_area_um2"
min = 0.525
max = 0.535
