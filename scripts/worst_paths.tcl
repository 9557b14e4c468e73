set mode $::env(MODE)
set corner $::env(CORNER)
set signoff $::env(SIGNOFF_OUT)
set_thread_count $::env(THREADS)

# SIGNED-OFF LAYOUT
# The database, Liberty and parasitics that the sign-off run read, so that the slacks are its own.
set libraries [dict get {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
} $corner]
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $views/[lindex $libraries 0].lib
read_liberty $signoff/liberty$views/[lindex $libraries 1].lib
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {$mode in {capture shift}} { read_sdc constraints/test_root_gates.sdc }
read_sdc constraints/ocmp_$mode.sdc

# WORST PATHS
# Ten paths of each group, one an endpoint, so that the ten worst of the mode are among them.
set side [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -digits 3 \
  -fields {fanout} > $::env(REPORT)
puts "wrote $::env(REPORT)"
