tb/axi_dram.sv
tb/axi_checker.sv
tb/apb_master.sv
tb/tap_driver.sv
tb/ocmp_tb.sv
