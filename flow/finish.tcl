source flow/setup.tcl
read_stage 5_3_eco
set reports $build/reports/6_1_finish
file mkdir $reports
global_connect

# FINAL VIEWS
# The DEF and the netlist are written before any extraction, which would drop the router's patches.
write_def $build/layout/ocmp_final.def
write_verilog $build/layout/ocmp_final.v
write_db $build/layout/6_1_finish.odb

# CHECKS
check_placement
drt::check_drc -output_file $reports/drc.rpt
