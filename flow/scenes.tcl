# SCENES
# Every timing mode at the slow and the fast corner, with the macros' view of each corner. The fast
# views are read after the slow ones and before the database, and each scene names its own.
set slow_libraries {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
set fast_libraries {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
foreach library $fast_libraries { read_liberty $views/lib/$library.lib }
set scene_corners {slow fast}

# Before the tree the clocks stay ideal and the port budgets count from the clock ports.
proc read_modes {{tree_built 1}} {
  set ::clock_tree_built $tree_built
  foreach mode $::timing_modes {
    foreach file [dict get $::mode_constraints $mode] { read_sdc -mode $mode constraints/$file }
  }
}

# Placement repairs setup alone, so it times the slow corner only.
proc define_scenes {{tree_built 1} {corners {slow fast}}} {
  read_modes $tree_built
  set ::scene_corners $corners
  foreach mode $::timing_modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libraries]
    }
  }
}

proc report_scenes {file} {
  set channel [open $file w]
  foreach mode $::timing_modes {
    foreach corner $::scene_corners {
      set scene ${mode}_$corner
      puts $channel [format "%-14s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $channel
  puts [exec cat $file]
}
