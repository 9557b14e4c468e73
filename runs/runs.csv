run,stage,wns_func_ns,wns_mbist_ns,wns_capture_ns,wns_shift_ns,tns_func_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
r01,global placement,-0.573,0.220,-0.573,2.081,-0.573,,0.099,,,,r01_first_placement.rst
r01,detailed placement,0.140,0.140,0.140,2.071,0.000,,,,1032259,50.0,r01_first_placement.rst
r02,global placement,-3.510,-3.510,-3.510,2.113,-14.117,,0.099,,,,r02_repair_after_legalization.rst
r02,detailed placement (before fix),-1.260,-1.260,-1.260,2.091,-2.437,,,,,,r02_repair_after_legalization.rst
r02,detailed placement,0.219,0.219,0.219,2.020,0.000,,,,1025192,49.8,r02_repair_after_legalization.rst
