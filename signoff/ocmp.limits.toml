# Grignal-OCMP compensator slice: limits from the block specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 instances

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the sustained run's power

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, fed from the chip's TopMetal2

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "capture"]
period_ns = 7.272                  # 137.5 MHz at the slow corner
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # tester clock that the four shift groups divide
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["shift_g0", "shift_g1", "shift_g2", "shift_g3"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz, groups 10 ns apart
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "mbist", "capture", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "mbist", "capture", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist", "capture", "shift"]
uncertainty_ns = [0.05, 0.22]

# PORTS
[[timing.port]]
name = ["pix_*", "sns_*"]          # abutting neighbours
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["code_*"]                  # abutting neighbour
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["axi_*"]                   # DRAM fabric across the die
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["apb_*", "tap_*"]          # half of each interface's period
modes = ["func", "mbist", "capture", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*", "test_mode"]     # tester, half the period of the port's clock
modes = ["func", "mbist", "capture", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                       # functional ports while the tester shifts
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "capture", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_batch_cycles"      # sustained run: a batch retires within 2,000 cycles at full pixel rate
max = 2000

[[goal]]
figure = "bench_pixel_stall_cycles"  # sustained run: pixels are accepted at one per cycle
max = 0

[[goal]]
figure = "bench_max_pixel_latency"   # source-driver timing, every run
max = 12

# OUTLINE
[[goal]]
figure = "die_area_um2"              # 3:2 outline at 53% routed utilization of the frozen design's cells and macros
max = 4760000
