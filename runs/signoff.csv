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
ebp_eco1,bench_cycles,4573
ebp_eco1,bench_lanes,4
ebp_eco1,bench_latency_cycles,4
ebp_eco1,bench_row_cycles,17
ebp_eco1,cell_area_um2,7702.8
ebp_eco1,core_area_um2,16501.8
ebp_eco1,die_area_um2,17106.2
ebp_eco1,die_aspect,2.19447
ebp_eco1,excepted_endpoints,0
ebp_eco1,exceptions,1
ebp_eco1,hold_slack_ns,0.002433
ebp_eco1,period_ns,0.943
ebp_eco1,power_mw,69.4422
ebp_eco1,row_cycles_over_plan,0
ebp_eco1,setup_slack_ns,0.015941
ebp_eco1,synth_cells,51475
ebp_eco1,timed_endpoints,46237
ebp_eco1,wire_length_um,268060
