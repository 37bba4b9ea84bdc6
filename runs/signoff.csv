name,figure,value
che,bench_latency_cycles,61396
che,cell_area_um2,15780.2
che,core_area_um2,56459.4
che,die_area_um2,57494.8
che,excepted_endpoints,320
che,exceptions,14
che,hold_slack_ns,0.00371
che,max_delays_ns,0.852
che,period_ns,0.852
che,power_mw,83.5454
che,setup_slack_ns,0.009415
che,synth_cells,106418
che,timed_endpoints,58450
che,wire_length_um,512021
che_b,bench_latency_cycles,61396
che_b,cell_area_um2,15780.2
che_b,core_area_um2,56459.4
che_b,die_area_um2,57494.8
che_b,eco_changed_cells,55
che_b,excepted_endpoints,320
che_b,exceptions,14
che_b,hold_slack_ns,0.003707
che_b,max_delays_ns,0.852
che_b,period_ns,0.852
che_b,power_mw,83.5489
che_b,setup_slack_ns,0.006515
che_b,synth_cells,106418
che_b,timed_endpoints,58450
che_b,wire_length_um,514432
