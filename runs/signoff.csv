name,figure,value
ingress,bench_cycles,2912
ingress,bench_port_gbps,64
ingress,bench_window_end_ns,2912
ingress,bench_window_start_ns,512
ingress,cell_area_um2,3174.34
ingress,core_area_um2,6605.09
ingress,die_area_um2,6783.78
ingress,excepted_endpoints,92
ingress,exceptions,12
ingress,hold_slack_ns,0.006143
ingress,max_delays_ns,1
ingress,period_ns,1
ingress,power_mw,13.3664
ingress,setup_slack_ns,0.013771
ingress,synth_cells,12445
ingress,timed_endpoints,27350
ingress,wire_length_um,156754
