VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ocmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2400960 1598940 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 4876 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 1564920 FS DO 4876 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_tile_w_even.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 30240 ) FS ;
    - u_tile_w_odd.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1586240 30240 ) FS ;
    - u_tile_r_even.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 281320 ) N ;
    - u_tile_r_odd.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1586240 281320 ) N ;
    - u_tile_g_even.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 1198840 ) FS ;
    - u_tile_g_odd.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1586240 1198840 ) FS ;
    - u_tile_b_even.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 1449920 ) N ;
    - u_tile_b_odd.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1586240 1449920 ) N ;
    - u_state_0.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 407660 ) FS ;
    - u_state_1.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1586240 407660 ) FS ;
    - u_state_2.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 30240 1072500 ) N ;
    - u_state_3.u_ram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1586240 1072500 ) N ;
END COMPONENTS
END DESIGN
