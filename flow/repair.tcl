source flow/setup.tcl
read_stage 3_1_global
read_sdc $::env(SDC)
set_wire_values

# REPAIR AND LEGALIZATION
# scan_en is held by case analysis in every timing mode but still fans out to every scan flop, so its
# net is buffered with the others.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Legalization moves cells of the update lane's square-root chain far enough to stretch its nets,
# so setup is repaired on the legal placement and legalized once more.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $build/layout/3_2_place.odb
write_def $build/layout/ocmp_placed.def
write_verilog $build/layout/ocmp_placed.v
