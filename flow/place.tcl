source flow/setup.tcl
read_stage 2_3_grid
read_sdc $::env(SDC)
set_wire_values

# GLOBAL PLACEMENT
# The core is half empty by design, so the placer spreads to a density a little above the cells'
# own share and keeps the rest for the tree, repair and routing.
global_placement -timing_driven -density 0.55
write_db $build/layout/3_1_global.odb
