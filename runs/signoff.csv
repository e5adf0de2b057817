name,figure,value
vpu_quad,bench_line_beats_per_cycle,0.47
vpu_quad,bench_ops_per_cycle,16
vpu_quad,cell_area_um2,199894
vpu_quad,core_area_um2,333320
vpu_quad,die_area_um2,339546
vpu_quad,excepted_endpoints,984
vpu_quad,exceptions,6
vpu_quad,hold_slack_ns,0.066289
vpu_quad,multicycles,3
vpu_quad,period_ns,12.345
vpu_quad,power_mw,13.8244
vpu_quad,setup_slack_ns,0.067855
vpu_quad,synth_cells,17642
vpu_quad,timed_endpoints,11234
vpu_quad,wire_length_um,890065
vpu_top,bench_line_beats_per_cycle,0.47
vpu_top,bench_ops_per_cycle,16
vpu_top,cell_area_um2,285513
vpu_top,core_area_um2,6.47871e+06
vpu_top,die_area_um2,6.58554e+06
vpu_top,excepted_endpoints,2776
vpu_top,exceptions,18
vpu_top,hold_slack_ns,0.052258
vpu_top,max_delays_ns,62.345
vpu_top,period_ns,12.345
vpu_top,power_mw,160.023
vpu_top,setup_slack_ns,0.238336
vpu_top,synth_cells,13169
vpu_top,timed_endpoints,21266
vpu_top,wire_length_um,3.09685e+06
