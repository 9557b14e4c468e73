include = "signoff/ocmp.limits.toml"
design = "$eco/design.json"

# CLIP STATUS ECO
# The CLIPPED register of release 1.3, made on release 1.2's layout from spare cells. make eco-clip
# applies the patches in eco/clip_status to a copy of the sources, whose synthesized netlist
# (make eco-clip-synth) is the change's reference. eco names the copy, and -D eco=FOLDER points the
# run at another build folder.
[vars]
eco = "build/ocmp/eco/clip_status"

[files]
synth = "$eco/synth/ocmp.v"
def = "$eco/layout/ocmp_final.def"
gds = "$eco/layout/ocmp_final.gds"

# POWER
# The sustained run, fed only at the six TopMetal1 pins of each net where the chip's TopMetal2 taps
# land: one sixth, one half and five sixths of the die's width on the north and south edges. The
# ECO keeps release 1.2's outline, so the points are those of signoff/ocmp.toml.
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
# The clip flag is a core register like ERROR: its clear comes from the held request fields and
# its value leaves through the held response, both covered below.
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

# SECOND AXI SEED
# The bench holds twelve runs at most, so the second axi run stays beside them as in
# signoff/ocmp.toml, on the copy's bench.
[[extra_bench]]
top = "ocmp_tb"
files = ["$eco/tb/apb_master.sv", "$eco/tb/axi_checker.sv", "$eco/tb/axi_dram.sv", "$eco/tb/tap_driver.sv", "$eco/tb/ocmp_tb.sv"]
plusargs = ["+test=axi +seed=2"]

# FAULTS IN THE CODE CEILINGS AND THE CLIP FLAG
# Each is planted in the copy's RTL and must fail the bench. A fault runs in a copy of the project
# and its build folder, so its command names the copy by its place in the project, whatever eco
# holds.
[[fault]]
name = "ceilings_loaded_inside_a_line"
build = "sed -i -f tests/cases/ceiling_fault_loaded_inside_a_line.sed build/ocmp/eco/clip_status/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "eol_ends_no_line"
build = "sed -i -f tests/cases/ceiling_fault_eol_ends_no_line.sed build/ocmp/eco/clip_status/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "ceiling_bit_0_lost"
build = "sed -i -f tests/cases/ceiling_fault_ceiling_bit_0.sed build/ocmp/eco/clip_status/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "ceilings_reset_to_1022"
build = "sed -i -f tests/cases/ceiling_fault_reset_value.sed build/ocmp/eco/clip_status/rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "code_max_w_writes_b"
build = "sed -i -f tests/cases/ceiling_fault_w_writes_b.sed build/ocmp/eco/clip_status/rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "clip_set_ignores_valid"
build = "sed -i -f tests/cases/clip_fault_set_ignores_valid.sed build/ocmp/eco/clip_status/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "clip_any_write_clears"
build = "sed -i -f tests/cases/clip_fault_any_write_clears.sed build/ocmp/eco/clip_status/rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "clip_not_sticky"
build = "sed -i -f tests/cases/clip_fault_not_sticky.sed build/ocmp/eco/clip_status/rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "clip_strict_compare"
build = "sed -i -f tests/cases/clip_fault_strict_compare.sed build/ocmp/eco/clip_status/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "clip_clear_wins"
build = "sed -i -f tests/cases/clip_fault_clear_wins.sed build/ocmp/eco/clip_status/rtl/apb_regs.sv"
fails = "bench"

# RELEASE 1.2 TARGETS
# Release 1.2's goals, which the ECO must keep: power and standard-cell area 5% below release 1.1's
# (run r14: 91.31 mW and 1,288,420 um2), setup slack of 2% of the period at the slow corner, and
# 0.05 ns of hold everywhere.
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

# HAND-OFF VIEWS
# make eco-clip-handoff rebuilds release 1.3's views from the ECO layout, the list of spares with
# the roles that the ECO gave them among them.
[[rebuilt]]
committed = "views/clip_status/ocmp.lef"
built = "$eco/layout/handoff/ocmp.lef"

[[rebuilt]]
committed = "views/clip_status/ocmp_*.lib"
built = "$eco/layout/handoff/ocmp_*.lib"

[[rebuilt]]
committed = "views/clip_status/spares.txt"
built = "$eco/layout/handoff/spares.txt"

# FROZEN LAYOUT
# The ECO rewires spare cells in metal only: every cell, fill included, stays where release 1.2
# placed it, and Metal5 and the layers above keep release 1.2's shapes, since the changed
# connections are routed on Metal1 to Metal4. The flag is a spare flop that joins a leaf of the
# always-on tree, the one new sink of the clock tree.
[frozen]
start = "build/ocmp/layout/ocmp_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "spare_35_10",
  "net17", "net19", "net197", "net214", "net647", "reset_tree_core_1_15_net",
  "reset_tree_core_1_18_net", "reset_tree_core_1_191_net", "reset_tree_core_1_204_net",
  "reset_tree_core_1_241_net", "reset_tree_core_1_353_net", "reset_tree_core_1_422_net",
  "reset_tree_core_1_425_net", "reset_tree_core_1_430_net", "reset_tree_core_1_437_net",
  "reset_tree_core_1_51_net", "reset_tree_core_1_5_net", "reset_tree_core_1_637_net",
  "reset_tree_core_1_657_net", "reset_tree_core_1_8_net", "reset_tree_core_2_0_net",
  "reset_tree_core_2_24_net", "reset_tree_core_2_25_net", "reset_tree_core_2_43_net",
  "reset_tree_core_2_48_net", "reset_tree_core_2_54_net", "reset_tree_core_2_56_net",
  "reset_tree_core_2_5_net", "reset_tree_core_2_79_net", "reset_tree_core_2_7_net",
  "reset_tree_core_2_82_net", "reset_tree_core_2_83_net", "reset_tree_core_3_0_net",
  "reset_tree_core_3_10_net", "reset_tree_core_3_2_net", "reset_tree_core_3_3_net",
  "reset_tree_core_3_4_net", "reset_tree_core_3_5_net", "reset_tree_core_3_6_net",
  "reset_tree_core_3_7_net", "reset_tree_core_4_0_net", "reset_tree_core_4_1_net",
  "reset_tree_core_root_net"
]
reason = "the CLIPPED flag is a spare scan flop that the ECO puts on a leaf of group 3's always-on clock tree, as the RTL clocks it; the 43 nets after it are reset and held-high nets that the ECO routes anew with a wider spacing against crosstalk glitches (eco/clip_status/respaced.txt), and their Metal5 and Via4 wires go, since the router routes a whole net on Metal1 to Metal4"

# SIZE OF THE CHANGE
# No cell is added, removed, moved or resized. The nets routed anew are the patch's own, the tie
# nets that the used spares leave, the two register inputs and the chain link that the patch takes
# over, the existing nets that gain a branch, and the 65 reset and held-high nets that the ECO
# respaces against crosstalk glitches.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500
