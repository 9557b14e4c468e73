source flow/setup.tcl
read_stage 2_3_grid
read_sdc $::env(SDC)
set_wire_values

# GLOBAL PLACEMENT
# The core is half empty by design, so the placer spreads to a density a little above the cells'
# own share of the rows outside the channels (about 0.40) and keeps the rest for the tree, repair
# and routing. At 0.55 it packed the logic into the middle of the band and the column and left their
# ends empty, and the global route overflowed in the packed middle.
global_placement -timing_driven -density 0.45
write_db $build/layout/3_1_global.odb
