name,figure,value
eet_plane,bench_latency_excess_cycles,12
eet_plane,bench_latency_spread_cycles,0
eet_plane,bench_plane_pixels_per_cycle,2
eet_plane,cell_area_um2,293537
eet_plane,core_area_um2,1.03152e+06
eet_plane,die_area_um2,1.05383e+06
eet_plane,excepted_endpoints,0
eet_plane,exceptions,3
eet_plane,hold_slack_ns,0.069797
eet_plane,period_ns,8.695
eet_plane,power_mw,10.8954
eet_plane,setup_slack_ns,0.290481
eet_plane,synth_cells,15573
eet_plane,timed_endpoints,12736
eet_plane,wire_length_um,1.31128e+06
tumut_eet,bench_latency_excess_cycles,12
tumut_eet,bench_latency_spread_cycles,0
tumut_eet,bench_plane_pixels_per_cycle,2
tumut_eet,cell_area_um2,98968.3
tumut_eet,core_area_um2,5.58821e+06
tumut_eet,die_area_um2,5.71536e+06
tumut_eet,excepted_endpoints,368
tumut_eet,exceptions,16
tumut_eet,hold_slack_ns,0.078744
tumut_eet,max_delays_ns,7.5
tumut_eet,period_ns,8.695
tumut_eet,power_mw,47.1415
tumut_eet,setup_slack_ns,1.62322
tumut_eet,synth_cells,2950
tumut_eet,timed_endpoints,5252
tumut_eet,wire_length_um,378570
