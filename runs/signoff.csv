name,figure,value
che,bench_latency_cycles,61396
che,cell_area_um2,15792.3
che,core_area_um2,56459.4
che,die_area_um2,57494.8
che,excepted_endpoints,320
che,exceptions,14
che,hold_slack_ns,0.007529
che,max_delays_ns,0.852
che,period_ns,0.852
che,power_mw,83.3743
che,setup_slack_ns,0.006057
che,synth_cells,106611
che,timed_endpoints,58452
che,wire_length_um,516697
