name,figure,value
cte-base,bench_cycles_per_crank_step,128
cte-base,cell_area_um2,3.17374e+06
cte-base,core_area_um2,6.30908e+06
cte-base,die_area_um2,6.44322e+06
cte-base,excepted_endpoints,7934
cte-base,exceptions,10
cte-base,hold_slack_ns,0.037201
cte-base,max_delays_ns,8.5
cte-base,period_ns,8.51
cte-base,power_mw,45.5338
cte-base,setup_slack_ns,0.127765
cte-base,synth_cells,176612
cte-base,timed_endpoints,97799
cte-base,wire_length_um,1.11209e+07
cte-diesel,bench_cycles_per_crank_step,128
cte-diesel,cell_area_um2,3.44472e+06
cte-diesel,core_area_um2,6.30908e+06
cte-diesel,die_area_um2,6.44322e+06
cte-diesel,excepted_endpoints,10622
cte-diesel,exceptions,10
cte-diesel,hold_slack_ns,0.031355
cte-diesel,max_delays_ns,8.5
cte-diesel,period_ns,8.51
cte-diesel,power_mw,46.6058
cte-diesel,setup_slack_ns,0.22315
cte-diesel,synth_cells,189927
cte-diesel,timed_endpoints,110147
cte-diesel,wire_length_um,1.19592e+07
