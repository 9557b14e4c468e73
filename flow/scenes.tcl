# SCENES
# Every timing mode at the slow and the fast corner, with the macros' view of each corner. The fast
# views are read after the slow ones and before the database, and each scene names its own.
set slow_libraries {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
set fast_libraries {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
foreach library $fast_libraries { read_liberty $views/lib/$library.lib }

proc define_scenes {} {
  set ::clock_tree_built 1
  foreach mode $::timing_modes { read_sdc -mode $mode constraints/ocmp_$mode.sdc }
  foreach mode $::timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
  }
}

proc report_scenes {file} {
  set channel [open $file w]
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts $channel [format "%-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $channel
  puts [exec cat $file]
}
