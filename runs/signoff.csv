name,figure,value
mbist,bench_march_cycles,5120
mbist,bench_stall_cycles_bus0,4845
mbist,bench_stall_ops_bus0,4608
mbist,cell_area_um2,1.04036e+06
mbist,core_area_um2,2.82491e+06
mbist,die_area_um2,2.91918e+06
mbist,excepted_endpoints,15756
mbist,exceptions,10
mbist,hold_slack_ns,0.05339
mbist,max_delays_ns,8.695
mbist,period_ns,8.695
mbist,power_mw,65.7119
mbist,setup_slack_ns,0.347936
mbist,synth_cells,58003
mbist,timed_endpoints,51629
mbist,wire_length_um,3.54202e+06
