name,figure,value
tpcc,bench_cycles,63874
tpcc,bench_throughput_msps,37.501
tpcc,cell_area_um2,814495
tpcc,core_area_um2,3.98933e+06
tpcc,die_area_um2,4.07599e+06
tpcc,excepted_endpoints,11240
tpcc,exceptions,11
tpcc,hold_slack_ns,0.136179
tpcc,max_delays_ns,53.333
tpcc,period_ns,13.333
tpcc,power_mw,139.052
tpcc,setup_slack_ns,0.326146
tpcc,synth_cells,63027
tpcc,timed_endpoints,68789
tpcc,wire_length_um,4.97951e+06
