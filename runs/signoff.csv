name,figure,value
vpu_quad,bench_line_beats_per_cycle,0.47
vpu_quad,bench_ops_per_cycle,16
vpu_quad,cell_area_um2,224394
vpu_quad,core_area_um2,453247
vpu_quad,die_area_um2,460078
vpu_quad,excepted_endpoints,984
vpu_quad,exceptions,6
vpu_quad,hold_slack_ns,0.062708
vpu_quad,multicycles,3
vpu_quad,period_ns,12.345
vpu_quad,power_mw,15.4012
vpu_quad,setup_slack_ns,0.069273
vpu_quad,synth_cells,32889
vpu_quad,timed_endpoints,11218
vpu_quad,wire_length_um,1.24557e+06
vpu_top,bench_line_beats_per_cycle,0.47
vpu_top,bench_ops_per_cycle,16
vpu_top,cell_area_um2,281146
vpu_top,core_area_um2,7.1844e+06
vpu_top,die_area_um2,7.29747e+06
vpu_top,excepted_endpoints,2890
vpu_top,exceptions,16
vpu_top,hold_slack_ns,0.04881
vpu_top,max_delays_ns,62.345
vpu_top,period_ns,12.345
vpu_top,power_mw,166.396
vpu_top,setup_slack_ns,0.017316
vpu_top,synth_cells,12796
vpu_top,timed_endpoints,20816
vpu_top,wire_length_um,3.26569e+06
