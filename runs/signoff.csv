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
slice,bench_cycles,2912
slice,bench_port_gbps,64
slice,bench_window_end_ns,2912
slice,bench_window_start_ns,512
slice,cell_area_um2,6014.56
slice,core_area_um2,43751.7
slice,die_area_um2,43975.1
slice,excepted_endpoints,308
slice,exceptions,12
slice,hold_slack_ns,0.007148
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,151.74
slice,setup_slack_ns,0.0006
slice,synth_cells,30034
slice,timed_endpoints,42740
slice,wire_length_um,937003
xbar,bench_cycles,2912
xbar,bench_port_gbps,64
xbar,bench_window_end_ns,2912
xbar,bench_window_start_ns,512
xbar,cell_area_um2,3716.15
xbar,core_area_um2,202035
xbar,die_area_um2,215635
xbar,excepted_endpoints,40
xbar,exceptions,4
xbar,hold_slack_ns,0.000542
xbar,max_delays_ns,1
xbar,period_ns,1
xbar,power_mw,661.077
xbar,setup_slack_ns,-0.043157
xbar,synth_cells,3417
xbar,timed_endpoints,21914
xbar,wire_length_um,1.26353e+06
