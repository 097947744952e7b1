name,figure,value
astilbe_tical,bench_estimator_macs,2
astilbe_tical,bench_update_interval,37.97
astilbe_tical,bench_update_latency,38
astilbe_tical,cell_area_um2,14455.1
astilbe_tical,core_area_um2,35269.5
astilbe_tical,die_area_um2,36933.7
astilbe_tical,estimator_mac_cycles_per_update,75.94
astilbe_tical,excepted_endpoints,20420
astilbe_tical,exceptions,28
astilbe_tical,hold_slack_ns,0.005136
astilbe_tical,max_delays_ns,1
astilbe_tical,period_ns,1
astilbe_tical,power_mw,96.9323
astilbe_tical,setup_slack_ns,0.002082
astilbe_tical,synth_cells,99075
astilbe_tical,timed_endpoints,76528
astilbe_tical,wire_length_um,652874
