name,figure,value
ebp,bench_cycles,4573
ebp,bench_lanes,4
ebp,bench_latency_cycles,4
ebp,bench_row_cycles,17
ebp,cell_area_um2,7689.73
ebp,core_area_um2,16501.8
ebp,die_area_um2,17106.2
ebp,die_aspect,2.19447
ebp,excepted_endpoints,0
ebp,exceptions,1
ebp,hold_slack_ns,0.009922
ebp,period_ns,0.943
ebp,power_mw,69.4392
ebp,row_cycles_over_plan,0
ebp,setup_slack_ns,0.014501
ebp,synth_cells,50250
ebp,timed_endpoints,46157
ebp,wire_length_um,267222
