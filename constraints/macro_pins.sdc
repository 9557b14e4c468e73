# SRAM PORT ENABLES
set sram_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"]
set sram_enables [get_pins -of_objects $sram_macros -filter "lib_pin_name == A_MEN"]
set sram_bist_enables [get_pins -of_objects $sram_macros -filter "lib_pin_name == A_BIST_MEN"]
