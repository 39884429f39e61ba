name,figure,value
cte-base,bench_cycles_per_crank_step,128
cte-base,cell_area_um2,3.15856e+06
cte-base,core_area_um2,6.30908e+06
cte-base,die_area_um2,6.44322e+06
cte-base,excepted_endpoints,7898
cte-base,exceptions,10
cte-base,hold_slack_ns,0.002373
cte-base,max_delays_ns,8.5
cte-base,period_ns,8.51
cte-base,power_mw,44.6286
cte-base,setup_slack_ns,-0.135584
cte-base,synth_cells,176197
cte-base,timed_endpoints,97535
cte-base,wire_length_um,1.10929e+07
cte-diesel,bench_cycles_per_crank_step,128
cte-diesel,cell_area_um2,3.44378e+06
cte-diesel,core_area_um2,6.30908e+06
cte-diesel,die_area_um2,6.44322e+06
cte-diesel,excepted_endpoints,10622
cte-diesel,exceptions,10
cte-diesel,hold_slack_ns,0.030322
cte-diesel,max_delays_ns,8.5
cte-diesel,period_ns,8.51
cte-diesel,power_mw,46.6093
cte-diesel,setup_slack_ns,-0.876891
cte-diesel,synth_cells,189927
cte-diesel,timed_endpoints,110147
cte-diesel,wire_length_um,1.19182e+07
