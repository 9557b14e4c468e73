run,stage,wns_func_ns,wns_mbist_ns,wns_capture_ns,wns_shift_ns,tns_func_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
r01,global placement,-0.573,0.220,-0.573,2.081,-0.573,,0.099,,,,r01_first_placement.rst
r01,detailed placement,0.140,0.140,0.140,2.071,0.000,,,,1032259,50.0,r01_first_placement.rst
r02,global placement,-3.510,-3.510,-3.510,2.113,-14.117,,0.099,,,,r02_repair_after_legalization.rst
r02,detailed placement (before fix),-1.260,-1.260,-1.260,2.091,-2.437,,,,,,r02_repair_after_legalization.rst
r02,detailed placement,0.219,0.219,0.219,2.020,0.000,,,,1025192,49.8,r02_repair_after_legalization.rst
r03,clock tree and repair at both corners,0.085,0.085,0.085,1.739,0.000,0.100,,,1066497,,r03_clock_tree_and_route.rst
r03,global route (Metal3 0.5),0.107,0.107,0.107,1.715,0.000,0.087,1580,,,,r03_clock_tree_and_route.rst
r03,global route (Metal3 0.35),,,0.115,1.661,0.000,0.087,858,,,,r03_clock_tree_and_route.rst
r03,detailed route (stopped),,,,,,,,10 to 24,,,r03_clock_tree_and_route.rst
r04,detailed placement,1.075,1.075,1.075,,0.000,,,,1049977,50.5,r04_routed_layout.rst
r04,clock tree and repair at both corners,0.056,0.056,0.056,1.696,0.000,0.100,,,1088304,,r04_routed_layout.rst
r04,global route,0.188,0.188,0.183,1.692,0.000,0.100,1320,,,,r04_routed_layout.rst
r04,detailed route,,,,,,,0,0,1103266,51.3,r04_routed_layout.rst
r04,sign-off (whole run),-0.145,-0.145,-0.145,1.671,-2.429,0.077,,2,1114747,51.3,r05_signoff_fixes.rst
r05,clock tree and repair at both corners,0.440,0.440,0.440,1.243,0.000,0.100,,,1280720,,r05_signoff_fixes.rst
r05,global route,0.403,,,,0.000,0.101,539,,,,r05_signoff_fixes.rst
r05,detailed route,,,,,,,0,0,1297670,,r05_signoff_fixes.rst
r05,sign-off (whole run),-0.390,-0.237,-0.390,,-0.843,0.063,,0,1312758,50.9,r05_signoff_fixes.rst
r06,clock tree and repair at both corners,0.628,,,,0.000,0.100,,,1246163,,r06_clock_chains_and_margins.rst
r06,global route,0.651,,,,0.000,0.097,246,,,,r06_clock_chains_and_margins.rst
r06,detailed route,,,,,,,0,0,,,r06_clock_chains_and_margins.rst
r06,sign-off (slack and electrical only),-0.094,,-0.094,,-0.094,,,,,,r06_clock_chains_and_margins.rst
r07,clock tree and repair at both corners,0.472,0.472,0.531,1.837,0.000,0.100,,,1219329,,r07_full_signoff.rst
r07,global route,0.271,0.271,,,0.000,-0.020,,,,,r07_full_signoff.rst
r07,detailed route,,,,,,,0,0,,,r07_full_signoff.rst
r07,sign-off (whole run),-0.114,,-0.114,,-0.129,,,0,,,r07_full_signoff.rst
r08,clock tree and repair at both corners,0.631,0.631,0.631,1.705,0.000,0.096,,,1218373,,r08_outline_and_scan_reset.rst
r08,global route,0.680,0.680,0.680,1.671,0.000,-0.002,2491,,,,r08_outline_and_scan_reset.rst
r08,detailed route,,,,,,,0,0,,,r08_outline_and_scan_reset.rst
r08,sign-off (whole run),0.110,0.547,3.218,5.578,0.000,0.054,,0,1265288,53.22,r08_outline_and_scan_reset.rst
r09,clock tree and repair at both corners,0.508,0.508,0.503,1.766,0.000,0.100,,,1230388,,r09_sram_paths_and_scan_enable.rst
r09,global route,0.398,0.398,0.394,1.862,0.000,0.100,,,,,r09_sram_paths_and_scan_enable.rst
r09,detailed route,,,,,,,,0,,53.23,r09_sram_paths_and_scan_enable.rst
r09,sign-off (whole run),-0.144,-0.027,,,-0.339,0.076,,0,1265500,,r09_sram_paths_and_scan_enable.rst
r10,clock tree and repair at both corners,0.644,,,,0.000,0.100,,,1227873,,r10_r11_eco_closure.rst
r10,global route,0.459,,,,0.000,0.034,3102,,,,r10_r11_eco_closure.rst
r10,ECO on the extracted routed layout,0.164,0.164,0.164,1.608,0.000,0.089,,0,,53.43,r10_r11_eco_closure.rst
r10,sign-off (whole run),0.191,0.210,2.966,4.508,0.000,0.105,,0,1274750,53.43,r10_r11_eco_closure.rst
r11,ECO on the extracted routed layout,0.164,0.164,0.164,1.718,0.000,0.089,,0,,53.45,r10_r11_eco_closure.rst
r11,sign-off (whole run),0.208,0.208,3.405,4.512,0.000,0.105,,0,1275663,53.45,r10_r11_eco_closure.rst
r12,sign-off (whole run from a clean checkout of r11's layout),0.208,0.208,0.208,1.698,0.000,0.105,,0,1275663,53.45,r12_release_1_0_1.rst
r13,sign-off (whole run from a clean checkout of commit d46e8e8; r11's layout),0.208,0.208,0.208,1.698,0.000,0.105,,0,1275663,53.45,r12_release_1_0_1.rst
r14,ECO sign-off (code ceiling on r11's layout; whole run),0.140,0.208,0.140,1.700,0.000,0.048,,0,1288420,53.74,r14_code_ceiling_eco.rst
r15,baseline by class of release 1.1 (run r14 layout; no new layout),,,,,,,3102,,1288420,53.74,r15_baseline_release_1_1.rst
r16,trial t1: global route,,,,,,,491,,,,r16_release_1_2.rst
r16,trial t2: ECO stage,0.101,0.252,0.101,1.810,0.000,,352,,,,r16_release_1_2.rst
r16,trial t2: sign-off (slack and electrical only),0.018,,,,,0.096,,,,,r16_release_1_2.rst
r16,trial t3: ECO stage,0.171,0.171,0.224,2.052,0.000,,239,,1224705,53.94,r16_release_1_2.rst
r16,trial t3: sign-off (slack and electrical only),0.233,,,,,0.092,,,,,r16_release_1_2.rst
r16,trial t4: ECO stage,0.198,0.198,0.198,2.144,0.000,,13,,1211640,52.73,r16_release_1_2.rst
r16,trial t5: ECO stage,0.208,0.208,0.208,1.494,0.000,,23,,,52.65,r16_release_1_2.rst
r16,trial t6: ECO stage,0.216,0.216,0.216,1.771,0.000,,9,,1213937,52.78,r16_release_1_2.rst
r16,trial t7: ECO stage,0.205,0.232,0.205,1.874,0.000,,14,,,52.57,r16_release_1_2.rst
r16,trial t7: sign-off (whole run),0.149,0.149,,,,0.084,,0,1204800,52.57,r16_release_1_2.rst
r16,trial t8: ECO stage,0.125,0.125,0.125,1.716,0.000,,13,,,52.56,r16_release_1_2.rst
r16,ECO stage,0.206,0.489,0.206,1.264,0.000,,10,,,52.70,r16_release_1_2.rst
r16,sign-off (whole run),0.155,0.416,0.155,1.336,0.000,0.085,,0,1210433,52.70,r16_release_1_2.rst
r17,sign-off (whole run; clean checkout of 22fb10e),0.155,0.416,0.155,1.336,0.000,0.085,,0,1210433,52.70,r17_release_1_2_clean.rst
r17,release run,0.155,0.416,0.155,1.336,0.000,0.085,,0,1210433,52.70,r17_release_1_2_clean.rst
r17,trial t9: ECO stage,0.209,0.219,0.209,1.705,0.000,,4,,,52.82,r17_release_1_2_clean.rst
r17,trial t10: ECO stage,0.190,0.209,0.190,1.708,0.000,,5,,,52.95,r17_release_1_2_clean.rst
r18,sign-off (whole run; clean checkout of d12bddb),0.155,0.416,0.155,1.336,0.000,0.085,,0,1210433,52.70,r17_release_1_2_clean.rst
r19,trial t11: ECO stage with 22 nets respaced (sign-off parasitics and slack),0.154,,,,,0.085,,,,,r19_clip_status_eco.rst
r19,trial t12: ECO stage with 65 nets respaced (sign-off parasitics and slack),0.283,,,,,0.084,,,,,r19_clip_status_eco.rst
r19,sign-off (whole run; ECO layout of release 1.3 at 4d919eb),0.282,0.385,0.282,1.357,0.000,0.084,,0,1210433,52.70,r19_clip_status_eco.rst
r20,sign-off of release 1.3 (clean checkout of 4d919eb),0.282,0.385,0.282,1.357,0.000,0.084,,0,1210433,52.70,r20_release_1_3_clean.rst
r19,release run (build of 4d919eb),0.282,0.385,0.282,1.357,0.000,0.084,,0,1210433,52.70,r20_release_1_3_clean.rst
r21,trial t15: release 1.2's flow on the mainline with CLIPPED (sign-off parasitics and slack),0.007,0.146,0.007,1.870,,0.083,10,,,,r21_release_1_4.rst
r21,trial t16: quiet nets over 100 um at 1.0 um (sign-off parasitics and slack),0.111,0.111,0.112,1.840,,0.071,9,,,,r21_release_1_4.rst
r21,trial t17: t16 with the strap shadow and an ECO setup margin of 0.4 ns (sign-off parasitics and slack),0.401,0.401,0.401,1.694,,0.074,98,,,,r21_release_1_4.rst
r21,trial t18: quiet nets over 50 um (sign-off parasitics and slack),0.232,0.232,0.232,1.869,,0.078,192,,,,r21_release_1_4.rst
r21,trial t19: quiet nets over 70 um (sign-off parasitics and slack),0.261,0.261,0.262,1.940,,0.072,7,,,,r21_release_1_4.rst
r21,trial t20: t19 with the rule again after each repair (sign-off parasitics and slack),0.169,0.169,0.170,1.914,,0.055,17,,,,r21_release_1_4.rst
r21,trial t21: t20 with tapered quiet nets routed again and an ECO hold margin of 0.08 ns (sign-off parasitics and slack),0.188,0.188,0.188,1.921,,0.095,17,,,,r21_release_1_4.rst
r21,global route (layout of release 1.4 at 26ab8e6),,,,,,,49,,,,r21_release_1_4.rst
r21,ECO stage (the router's timer),0.427,,,,0.000,,,,,,r21_release_1_4.rst
r21,sign-off (whole run; layout of release 1.4 at 26ab8e6),0.389,0.389,0.389,1.766,0.000,0.095,,0,1217210,52.85,r21_release_1_4.rst
r22,global route (layout of release 1.5 at 9181014),,,,,,,23,,,,r22_release_1_5.rst
r22,ECO stage (the router's timer),0.236,0.236,0.308,1.573,0.000,0.104,,,,,r22_release_1_5.rst
r22,sign-off (whole run; layout of release 1.5 at 9181014),0.252,0.263,0.252,1.614,0.000,0.101,,0,1211019,52.71,r22_release_1_5.rst
