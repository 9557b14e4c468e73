include = "signoff/ocmp.limits.toml"
design = "build/ocmp/eco/code_ceiling/design.json"

# CODE CEILING ECO
# The per-color code ceiling of release 1.1, made on release 1.0's routed database. make eco-ceiling
# applies the patches in eco/code_ceiling to a copy of the sources, whose synthesized netlist is the
# change's reference; the ECO stage writes the layout below.
[files]
synth = "build/ocmp/eco/code_ceiling/synth/ocmp.v"
def = "build/ocmp/eco/code_ceiling/layout/ocmp_final.def"
gds = "build/ocmp/eco/code_ceiling/layout/ocmp_final.gds"

# HAND-OFF VIEWS
# make eco-ceiling-handoff rebuilds release 1.1's views from the ECO layout.
[[rebuilt]]
committed = "views/code_ceiling/ocmp.lef"
built = "build/ocmp/eco/code_ceiling/layout/handoff/ocmp.lef"

[[rebuilt]]
committed = "views/code_ceiling/ocmp_*.lib"
built = "build/ocmp/eco/code_ceiling/layout/handoff/ocmp_*.lib"

# FROZEN LAYOUT
# The ECO adds cells in free sites and routes only the touched nets. Sign-off's placement
# comparison leaves fill out, so the fill that the new cells replace needs no entry.
[frozen]
start = "build/ocmp/layout/ocmp_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# SIZE OF THE CHANGE
# The patch that scripts/eco_patch.py derives from the copy's netlist holds 81 registers and 437
# gates (synthesis's own buffers left out). The ECO stage adds 21 clock buffers and 11 scan enable
# buffers, and its repair buffers the wires that cross the 1,700 um between the register bridge and
# the code port, the scan detours of the 16 chains, and one hold cell: 821 cells in the stage's
# run of 2026-12-21, before this configuration's first run.
[[goal]]
figure = "cells_added"      # 518 patch cells, 32 clock and scan enable buffers, 271 repair cells; room for 10%
max = 900

[[goal]]
figure = "cells_moved"      # no start cell moves
max = 0

[[goal]]
figure = "nets_rerouted"    # the patch's 728 nets and the repair's 463, some shared, and neighbours that the router moves
max = 1500

# POWER
# The sustained run, fed only at the six TopMetal1 pins of each net where the chip's TopMetal2 taps
# land: one sixth, one half and five sixths of the die's width on the north and south edges. The
# points are the centres of those pins on the 2652.96 x 1787.94 um die; make check-feeds holds them
# to the routed layout.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal1", 432.16, 5.00], ["TopMetal1", 432.16, 1782.94], ["TopMetal1", 1316.48, 5.00], ["TopMetal1", 1316.48, 1782.94], ["TopMetal1", 2200.80, 5.00], ["TopMetal1", 2200.80, 1782.94]]
sources.VSS = [["TopMetal1", 452.16, 5.00], ["TopMetal1", 452.16, 1782.94], ["TopMetal1", 1336.48, 5.00], ["TopMetal1", 1336.48, 1782.94], ["TopMetal1", 2220.80, 5.00], ["TopMetal1", 2220.80, 1782.94]]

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
reason = "plain flops become scan flops after the floorplan, move to their scan group's copy of their root gate after placement, and are stitched into chains there; the gate copies differ only in their test enable, so they are compared with test_mode low"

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

# FAULTS IN THE NEW LOGIC
# Sign-off's draw of mutants holds none in the ceiling logic, so these are planted in the copy's RTL
# and each must fail the bench.
[[fault]]
name = "ceilings_loaded_inside_a_line"
build = "sed -i -f eco/code_ceiling/faults/loaded_inside_a_line.sed build/ocmp/eco/code_ceiling/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "eol_ends_no_line"
build = "sed -i -f eco/code_ceiling/faults/eol_ends_no_line.sed build/ocmp/eco/code_ceiling/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "ceiling_bit_0_lost"
build = "sed -i -f eco/code_ceiling/faults/ceiling_bit_0.sed build/ocmp/eco/code_ceiling/rtl/ocmp.sv"
fails = "bench"

[[fault]]
name = "ceilings_reset_to_1022"
build = "sed -i -f eco/code_ceiling/faults/reset_value.sed build/ocmp/eco/code_ceiling/rtl/apb_regs.sv"
fails = "bench"

[[fault]]
name = "code_max_w_writes_b"
build = "sed -i -f eco/code_ceiling/faults/w_writes_b.sed build/ocmp/eco/code_ceiling/rtl/apb_regs.sv"
fails = "bench"
