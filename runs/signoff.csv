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
