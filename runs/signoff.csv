name,figure,value
mbist,bench_march_cycles,5120
mbist,bench_stall_cycles_bus0,4845
mbist,bench_stall_ops_bus0,4608
mbist,cell_area_um2,995031
mbist,core_area_um2,2.82491e+06
mbist,die_area_um2,2.91918e+06
mbist,excepted_endpoints,15750
mbist,exceptions,10
mbist,hold_slack_ns,0.013369
mbist,max_delays_ns,8.695
mbist,period_ns,8.695
mbist,power_mw,53.1281
mbist,setup_slack_ns,0.296296
mbist,synth_cells,58003
mbist,timed_endpoints,51626
mbist,wire_length_um,3.46952e+06
mbist-eco,bench_march_cycles,5120
mbist-eco,bench_stall_cycles_bus0,4845
mbist-eco,bench_stall_ops_bus0,4608
mbist-eco,cell_area_um2,996534
mbist-eco,core_area_um2,2.82491e+06
mbist-eco,die_area_um2,2.91918e+06
mbist-eco,excepted_endpoints,15750
mbist-eco,exceptions,10
mbist-eco,hold_slack_ns,0.018046
mbist-eco,max_delays_ns,8.695
mbist-eco,period_ns,8.695
mbist-eco,power_mw,53.1343
mbist-eco,setup_slack_ns,0.296559
mbist-eco,synth_cells,58292
mbist-eco,timed_endpoints,51626
mbist-eco,wire_length_um,3.49157e+06
