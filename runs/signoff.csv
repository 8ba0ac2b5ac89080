name,figure,value
eet_plane,bench_latency_excess_cycles,12
eet_plane,bench_latency_spread_cycles,0
eet_plane,bench_plane_pixels_per_cycle,2
eet_plane,cell_area_um2,295061
eet_plane,core_area_um2,1.01342e+06
eet_plane,die_area_um2,1.03566e+06
eet_plane,excepted_endpoints,0
eet_plane,exceptions,3
eet_plane,hold_slack_ns,0.06069
eet_plane,period_ns,8.695
eet_plane,power_mw,10.8081
eet_plane,setup_slack_ns,0.628826
eet_plane,synth_cells,15573
eet_plane,timed_endpoints,12736
eet_plane,wire_length_um,1.31709e+06
eet_plane_r12,bench_latency_excess_cycles,12
eet_plane_r12,bench_latency_spread_cycles,0
eet_plane_r12,bench_plane_pixels_per_cycle,2
eet_plane_r12,cell_area_um2,293517
eet_plane_r12,core_area_um2,1.01342e+06
eet_plane_r12,die_area_um2,1.03566e+06
eet_plane_r12,excepted_endpoints,0
eet_plane_r12,exceptions,3
eet_plane_r12,hold_slack_ns,0.063909
eet_plane_r12,period_ns,8.695
eet_plane_r12,power_mw,10.9401
eet_plane_r12,setup_slack_ns,1.07796
eet_plane_r12,synth_cells,14398
eet_plane_r12,timed_endpoints,12771
eet_plane_r12,wire_length_um,1.32128e+06
eet_plane_r13,bench_latency_excess_cycles,12
eet_plane_r13,bench_latency_spread_cycles,0
eet_plane_r13,bench_plane_pixels_per_cycle,2
eet_plane_r13,cell_area_um2,293517
eet_plane_r13,core_area_um2,1.01342e+06
eet_plane_r13,die_area_um2,1.03566e+06
eet_plane_r13,excepted_endpoints,0
eet_plane_r13,exceptions,3
eet_plane_r13,hold_slack_ns,0.064333
eet_plane_r13,period_ns,8.695
eet_plane_r13,power_mw,10.946
eet_plane_r13,setup_slack_ns,1.07792
eet_plane_r13,synth_cells,14439
eet_plane_r13,timed_endpoints,12779
eet_plane_r13,wire_length_um,1.32607e+06
eet_plane_r14,bench_latency_excess_cycles,12
eet_plane_r14,bench_latency_spread_cycles,0
eet_plane_r14,bench_plane_pixels_per_cycle,2
eet_plane_r14,cell_area_um2,293042
eet_plane_r14,core_area_um2,1.01342e+06
eet_plane_r14,die_area_um2,1.03566e+06
eet_plane_r14,excepted_endpoints,384
eet_plane_r14,exceptions,5
eet_plane_r14,hold_slack_ns,0.074993
eet_plane_r14,multicycles,3
eet_plane_r14,period_ns,7.407
eet_plane_r14,power_mw,13.0362
eet_plane_r14,setup_slack_ns,0.67259
eet_plane_r14,synth_cells,14403
eet_plane_r14,timed_endpoints,12795
eet_plane_r14,wire_length_um,1.29458e+06
eet_plane_r15,bench_latency_excess_cycles,12
eet_plane_r15,bench_latency_spread_cycles,0
eet_plane_r15,bench_plane_pixels_per_cycle,2
eet_plane_r15,cell_area_um2,307532
eet_plane_r15,core_area_um2,1.01342e+06
eet_plane_r15,die_area_um2,1.03566e+06
eet_plane_r15,excepted_endpoints,0
eet_plane_r15,exceptions,3
eet_plane_r15,hold_slack_ns,0.078892
eet_plane_r15,period_ns,8.695
eet_plane_r15,power_mw,6.22499
eet_plane_r15,setup_slack_ns,0.353876
eet_plane_r15,synth_cells,15303
eet_plane_r15,timed_endpoints,12884
eet_plane_r15,wire_length_um,1.46407e+06
eet_plane_wide,bench_latency_excess_cycles,12
eet_plane_wide,bench_latency_spread_cycles,0
eet_plane_wide,bench_plane_pixels_per_cycle,2
eet_plane_wide,cell_area_um2,290571
eet_plane_wide,core_area_um2,1.08581e+06
eet_plane_wide,die_area_um2,1.10833e+06
eet_plane_wide,excepted_endpoints,256
eet_plane_wide,exceptions,5
eet_plane_wide,hold_slack_ns,0.071815
eet_plane_wide,multicycles,3
eet_plane_wide,period_ns,8.695
eet_plane_wide,power_mw,11.8031
eet_plane_wide,setup_slack_ns,1.08172
eet_plane_wide,synth_cells,14350
eet_plane_wide,timed_endpoints,12391
eet_plane_wide,wire_length_um,1.20253e+06
tumut_eet,bench_latency_excess_cycles,12
tumut_eet,bench_latency_spread_cycles,0
tumut_eet,bench_plane_pixels_per_cycle,2
tumut_eet,cell_area_um2,99652.3
tumut_eet,core_area_um2,5.58821e+06
tumut_eet,die_area_um2,5.71536e+06
tumut_eet,die_aspect_ratio,1.6
tumut_eet,excepted_endpoints,368
tumut_eet,exceptions,16
tumut_eet,hold_slack_ns,0.099057
tumut_eet,max_delays_ns,7.5
tumut_eet,period_ns,8.695
tumut_eet,power_mw,46.8605
tumut_eet,setup_slack_ns,1.65264
tumut_eet,synth_cells,2952
tumut_eet,timed_endpoints,5252
tumut_eet,wire_length_um,368383
tumut_eet_eco,bench_latency_excess_cycles,12
tumut_eet_eco,bench_latency_spread_cycles,0
tumut_eet_eco,bench_plane_pixels_per_cycle,2
tumut_eet_eco,cell_area_um2,99928.1
tumut_eet_eco,core_area_um2,5.58821e+06
tumut_eet_eco,die_area_um2,5.71536e+06
tumut_eet_eco,die_aspect_ratio,1.6
tumut_eet_eco,excepted_endpoints,372
tumut_eet_eco,exceptions,16
tumut_eet_eco,hold_slack_ns,0.098995
tumut_eet_eco,max_delays_ns,7.5
tumut_eet_eco,period_ns,8.695
tumut_eet_eco,power_mw,46.8628
tumut_eet_eco,setup_slack_ns,1.65323
tumut_eet_eco,synth_cells,2994
tumut_eet_eco,timed_endpoints,5252
tumut_eet_eco,wire_length_um,370315
tumut_eet_r12,bench_latency_excess_cycles,12
tumut_eet_r12,bench_latency_spread_cycles,0
tumut_eet_r12,bench_plane_pixels_per_cycle,2
tumut_eet_r12,cell_area_um2,101811
tumut_eet_r12,core_area_um2,5.58821e+06
tumut_eet_r12,die_area_um2,5.71536e+06
tumut_eet_r12,die_aspect_ratio,1.6
tumut_eet_r12,excepted_endpoints,372
tumut_eet_r12,exceptions,16
tumut_eet_r12,hold_slack_ns,0.099151
tumut_eet_r12,max_delays_ns,7.5
tumut_eet_r12,period_ns,8.695
tumut_eet_r12,power_mw,47.4976
tumut_eet_r12,setup_slack_ns,1.64526
tumut_eet_r12,synth_cells,2994
tumut_eet_r12,timed_endpoints,5272
tumut_eet_r12,wire_length_um,374811
tumut_eet_r13,bench_latency_excess_cycles,12
tumut_eet_r13,bench_latency_spread_cycles,0
tumut_eet_r13,bench_plane_pixels_per_cycle,2
tumut_eet_r13,cell_area_um2,101811
tumut_eet_r13,core_area_um2,5.58821e+06
tumut_eet_r13,die_area_um2,5.71536e+06
tumut_eet_r13,die_aspect_ratio,1.6
tumut_eet_r13,excepted_endpoints,372
tumut_eet_r13,exceptions,16
tumut_eet_r13,hold_slack_ns,0.099151
tumut_eet_r13,max_delays_ns,7.5
tumut_eet_r13,period_ns,8.695
tumut_eet_r13,power_mw,47.5213
tumut_eet_r13,setup_slack_ns,1.64526
tumut_eet_r13,synth_cells,2994
tumut_eet_r13,timed_endpoints,5272
tumut_eet_r13,wire_length_um,374811
tumut_eet_r14,bench_latency_excess_cycles,12
tumut_eet_r14,bench_latency_spread_cycles,0
tumut_eet_r14,bench_plane_pixels_per_cycle,2
tumut_eet_r14,cell_area_um2,101811
tumut_eet_r14,core_area_um2,5.58821e+06
tumut_eet_r14,die_area_um2,5.71536e+06
tumut_eet_r14,die_aspect_ratio,1.6
tumut_eet_r14,excepted_endpoints,372
tumut_eet_r14,exceptions,16
tumut_eet_r14,hold_slack_ns,0.099151
tumut_eet_r14,max_delays_ns,14.9
tumut_eet_r14,period_ns,7.407
tumut_eet_r14,power_mw,56.4881
tumut_eet_r14,setup_slack_ns,1.17975
tumut_eet_r14,synth_cells,2994
tumut_eet_r14,timed_endpoints,5272
tumut_eet_r14,wire_length_um,374811
tumut_eet_r15,bench_latency_excess_cycles,12
tumut_eet_r15,bench_latency_spread_cycles,0
tumut_eet_r15,bench_plane_pixels_per_cycle,2
tumut_eet_r15,cell_area_um2,102321
tumut_eet_r15,core_area_um2,5.58821e+06
tumut_eet_r15,die_area_um2,5.71536e+06
tumut_eet_r15,die_aspect_ratio,1.6
tumut_eet_r15,excepted_endpoints,372
tumut_eet_r15,exceptions,16
tumut_eet_r15,hold_slack_ns,0.089418
tumut_eet_r15,max_delays_ns,7.5
tumut_eet_r15,period_ns,8.695
tumut_eet_r15,power_mw,28.1811
tumut_eet_r15,setup_slack_ns,1.34405
tumut_eet_r15,synth_cells,2987
tumut_eet_r15,timed_endpoints,5276
tumut_eet_r15,wire_length_um,389063
tumut_eet_wide,bench_latency_excess_cycles,12
tumut_eet_wide,bench_latency_spread_cycles,0
tumut_eet_wide,bench_plane_pixels_per_cycle,2
tumut_eet_wide,cell_area_um2,104560
tumut_eet_wide,core_area_um2,6.41959e+06
tumut_eet_wide,die_area_um2,6.55489e+06
tumut_eet_wide,die_aspect_ratio,1.55019
tumut_eet_wide,excepted_endpoints,372
tumut_eet_wide,exceptions,16
tumut_eet_wide,hold_slack_ns,0.085826
tumut_eet_wide,max_delays_ns,7.5
tumut_eet_wide,period_ns,8.695
tumut_eet_wide,power_mw,51.1255
tumut_eet_wide,setup_slack_ns,1.81366
tumut_eet_wide,synth_cells,2993
tumut_eet_wide,timed_endpoints,5270
tumut_eet_wide,wire_length_um,420187
