--timescale 1ns/1ps
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
../../../rtl/cg_cell.sv
../../../rtl/clk_mux.sv
../../../rtl/sync_cell.sv
../../../rtl/rst_sync.sv
../../../rtl/clk_rst.sv
../../../rtl/apb_regs.sv
../../../rtl/tap_ctl.sv
ctl_tb.sv
