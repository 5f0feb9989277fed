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
ingress_narrow,bench_cycles,2912
ingress_narrow,bench_port_gbps,64
ingress_narrow,bench_window_end_ns,2912
ingress_narrow,bench_window_start_ns,512
ingress_narrow,cell_area_um2,3179.34
ingress_narrow,core_area_um2,6204.78
ingress_narrow,die_area_um2,6373.21
ingress_narrow,excepted_endpoints,92
ingress_narrow,exceptions,12
ingress_narrow,hold_slack_ns,0.006159
ingress_narrow,max_delays_ns,1
ingress_narrow,period_ns,1
ingress_narrow,power_mw,13.8414
ingress_narrow,setup_slack_ns,0.003731
ingress_narrow,synth_cells,12445
ingress_narrow,timed_endpoints,27350
ingress_narrow,wire_length_um,182485
slice,bench_cycles,2912
slice,bench_port_gbps,64
slice,bench_window_end_ns,2912
slice,bench_window_start_ns,512
slice,cell_area_um2,5780.1
slice,core_area_um2,43751.7
slice,die_area_um2,43975.1
slice,excepted_endpoints,308
slice,exceptions,12
slice,hold_slack_ns,0.006554
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,151.462
slice,setup_slack_ns,0.02481
slice,synth_cells,30034
slice,timed_endpoints,42740
slice,wire_length_um,932824
xbar,bench_cycles,2912
xbar,bench_port_gbps,64
xbar,bench_window_end_ns,2912
xbar,bench_window_start_ns,512
xbar,cell_area_um2,3799.94
xbar,core_area_um2,202035
xbar,die_area_um2,215635
xbar,excepted_endpoints,40
xbar,exceptions,4
xbar,hold_slack_ns,0.006248
xbar,max_delays_ns,1
xbar,period_ns,1
xbar,power_mw,660.321
xbar,setup_slack_ns,0.014873
xbar,synth_cells,3433
xbar,timed_endpoints,21914
xbar,wire_length_um,1.2717e+06
xbar_narrow,bench_cycles,2912
xbar_narrow,bench_port_gbps,64
xbar_narrow,bench_window_end_ns,2912
xbar_narrow,bench_window_start_ns,512
xbar_narrow,cell_area_um2,3823.79
xbar_narrow,core_area_um2,202035
xbar_narrow,die_area_um2,202673
xbar_narrow,excepted_endpoints,40
xbar_narrow,exceptions,4
xbar_narrow,hold_slack_ns,0.006295
xbar_narrow,max_delays_ns,1
xbar_narrow,narrowed_die_area_um2,202673
xbar_narrow,period_ns,1
xbar_narrow,power_mw,660.867
xbar_narrow,setup_slack_ns,0.014915
xbar_narrow,synth_cells,3433
xbar_narrow,timed_endpoints,21914
xbar_narrow,width_cut_pct,6.01121
xbar_narrow,wire_length_um,1.26985e+06
