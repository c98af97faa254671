name,figure,value
boerne_hpu,bench_idle_end_ns,118232
boerne_hpu,bench_idle_start_ns,108232
boerne_hpu,bench_steady_end_ns,100395
boerne_hpu,bench_steady_start_ns,70395
boerne_hpu,bench_sustained_mhits,68.93
boerne_hpu,cell_area_um2,1.05122e+06
boerne_hpu,core_area_um2,7.23854e+06
boerne_hpu,die_area_um2,7.40456e+06
boerne_hpu,excepted_endpoints,2508
boerne_hpu,exceptions,16
boerne_hpu,hold_slack_ns,0.029227
boerne_hpu,max_delays_ns,13.333
boerne_hpu,period_ns,13.333
boerne_hpu,power_mw,87.6504
boerne_hpu,setup_slack_ns,0.219019
boerne_hpu,synth_cells,61387
boerne_hpu,timed_endpoints,73284
boerne_hpu,wire_length_um,7.65628e+06
