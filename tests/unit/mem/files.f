--timescale 1ns/1ps
../../../rtl/ocmp_pkg.sv
../../../rtl/slot_mgr.sv
../../../rtl/prefetch.sv
../../../rtl/writeback.sv
../../../rtl/axi_mst.sv
../../../rtl/batch_ctl.sv
mem_tb_pkg.sv
mem_sram_model.sv
mem_gain_model.sv
mem_lane_model.sv
mem_axi_slave.sv
mem_axi_check.sv
tb_mem.sv
