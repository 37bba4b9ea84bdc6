name,figure,value
che,bench_latency_cycles,61396
che,cell_area_um2,15771.2
che,core_area_um2,56459.4
che,die_area_um2,57494.8
che,excepted_endpoints,320
che,exceptions,14
che,hold_slack_ns,0.007255
che,max_delays_ns,0.852
che,period_ns,0.852
che,power_mw,83.4844
che,setup_slack_ns,0.001323
che,synth_cells,106611
che,timed_endpoints,58452
che,wire_length_um,516110
che_b,bench_latency_cycles,61396
che_b,cell_area_um2,15771.2
che_b,core_area_um2,56459.4
che_b,die_area_um2,57494.8
che_b,eco_changed_cells,17
che_b,excepted_endpoints,320
che_b,exceptions,14
che_b,hold_slack_ns,0.007255
che_b,max_delays_ns,0.852
che_b,period_ns,0.852
che_b,power_mw,83.4862
che_b,setup_slack_ns,0.005531
che_b,synth_cells,106611
che_b,timed_endpoints,58452
che_b,wire_length_um,518521
