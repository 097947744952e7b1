name,figure,value
astilbe_tical,bench_estimator_macs,2
astilbe_tical,bench_update_interval,37.97
astilbe_tical,bench_update_latency,38
astilbe_tical,cell_area_um2,14260.5
astilbe_tical,core_area_um2,35269.5
astilbe_tical,die_area_um2,36933.7
astilbe_tical,estimator_mac_cycles_per_update,75.94
astilbe_tical,excepted_endpoints,20406
astilbe_tical,exceptions,28
astilbe_tical,hold_slack_ns,0.003439
astilbe_tical,max_delays_ns,1
astilbe_tical,period_ns,1
astilbe_tical,power_mw,96.7039
astilbe_tical,setup_slack_ns,0.000473
astilbe_tical,synth_cells,97219
astilbe_tical,timed_endpoints,76498
astilbe_tical,wire_length_um,622632
