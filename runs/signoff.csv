name,figure,value
astilbe_tical,bench_estimator_macs,2
astilbe_tical,bench_update_interval,37.97
astilbe_tical,bench_update_latency,38
astilbe_tical,cell_area_um2,14851.3
astilbe_tical,core_area_um2,35269.5
astilbe_tical,die_area_um2,36933.7
astilbe_tical,estimator_mac_cycles_per_update,75.94
astilbe_tical,excepted_endpoints,17806
astilbe_tical,exceptions,60
astilbe_tical,hold_slack_ns,0.005793
astilbe_tical,max_delays_ns,1
astilbe_tical,period_ns,1
astilbe_tical,power_mw,97.9654
astilbe_tical,setup_slack_ns,0.007089
astilbe_tical,synth_cells,99913
astilbe_tical,timed_endpoints,79144
astilbe_tical,wire_length_um,648027
astilbe_tical_patch,bench_estimator_macs,2
astilbe_tical_patch,bench_update_interval,37.97
astilbe_tical_patch,bench_update_latency,38
astilbe_tical_patch,cell_area_um2,14866.9
astilbe_tical_patch,core_area_um2,35269.5
astilbe_tical_patch,die_area_um2,36933.7
astilbe_tical_patch,estimator_mac_cycles_per_update,75.94
astilbe_tical_patch,excepted_endpoints,17806
astilbe_tical_patch,exceptions,60
astilbe_tical_patch,hold_slack_ns,0.005647
astilbe_tical_patch,max_delays_ns,1
astilbe_tical_patch,period_ns,1
astilbe_tical_patch,power_mw,97.9699
astilbe_tical_patch,setup_slack_ns,0.007011
astilbe_tical_patch,synth_cells,99396
astilbe_tical_patch,timed_endpoints,79144
astilbe_tical_patch,wire_length_um,649846
