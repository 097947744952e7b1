name,figure,value
astilbe_tical,bench_estimator_macs,2
astilbe_tical,bench_update_interval,37.97
astilbe_tical,bench_update_latency,38
astilbe_tical,cell_area_um2,14295.7
astilbe_tical,core_area_um2,35269.5
astilbe_tical,die_area_um2,36933.7
astilbe_tical,estimator_mac_cycles_per_update,75.94
astilbe_tical,excepted_endpoints,20380
astilbe_tical,exceptions,60
astilbe_tical,hold_slack_ns,0.005561
astilbe_tical,max_delays_ns,1
astilbe_tical,period_ns,1
astilbe_tical,power_mw,96.9418
astilbe_tical,setup_slack_ns,0.009191
astilbe_tical,synth_cells,96438
astilbe_tical,timed_endpoints,76522
astilbe_tical,wire_length_um,631279
