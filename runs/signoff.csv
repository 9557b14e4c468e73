name,figure,value
ocmp,bench_batch_cycles,1440
ocmp,bench_pixel_latency,11
ocmp,bench_pixel_stall_cycles,0
ocmp,cell_area_um2,1.21102e+06
ocmp,core_area_um2,4.41853e+06
ocmp,die_area_um2,4.6817e+06
ocmp,excepted_endpoints,22680
ocmp,exceptions,25
ocmp,hold_slack_ns,0.101268
ocmp,max_delays_ns,87.272
ocmp,period_ns,7.272
ocmp,power_mw,68.8737
ocmp,routed_utilization,0.527141
ocmp,setup_slack_ns,0.251674
ocmp,synth_cells,47691
ocmp,timed_endpoints,116618
ocmp,wire_length_um,7.07534e+06
ocmp_clip_status,bench_batch_cycles,1440
ocmp_clip_status,bench_pixel_latency,11
ocmp_clip_status,bench_pixel_stall_cycles,0
ocmp_clip_status,cell_area_um2,1.21043e+06
ocmp_clip_status,core_area_um2,4.41853e+06
ocmp_clip_status,die_area_um2,4.6817e+06
ocmp_clip_status,excepted_endpoints,22676
ocmp_clip_status,exceptions,25
ocmp_clip_status,hold_slack_ns,0.083618
ocmp_clip_status,max_delays_ns,87.272
ocmp_clip_status,period_ns,7.272
ocmp_clip_status,power_mw,68.9187
ocmp_clip_status,routed_utilization,0.527008
ocmp_clip_status,setup_slack_ns,0.282346
ocmp_clip_status,synth_cells,47679
ocmp_clip_status,timed_endpoints,116602
ocmp_clip_status,wire_length_um,7.09692e+06
ocmp_code_ceiling,bench_batch_cycles,1440
ocmp_code_ceiling,bench_pixel_latency,11
ocmp_code_ceiling,bench_pixel_stall_cycles,0
ocmp_code_ceiling,cell_area_um2,1.28842e+06
ocmp_code_ceiling,core_area_um2,4.47841e+06
ocmp_code_ceiling,die_area_um2,4.74333e+06
ocmp_code_ceiling,excepted_endpoints,22668
ocmp_code_ceiling,exceptions,25
ocmp_code_ceiling,hold_slack_ns,0.047609
ocmp_code_ceiling,max_delays_ns,87.272
ocmp_code_ceiling,period_ns,7.272
ocmp_code_ceiling,power_mw,91.3089
ocmp_code_ceiling,setup_slack_ns,0.139916
ocmp_code_ceiling,synth_cells,60774
ocmp_code_ceiling,timed_endpoints,113022
ocmp_code_ceiling,wire_length_um,6.83581e+06
