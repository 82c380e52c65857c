name,figure,value
tpcc,bench_cycles,63874
tpcc,bench_throughput_msps,37.501
tpcc,cell_area_um2,828590
tpcc,core_area_um2,3.98933e+06
tpcc,die_area_um2,4.07599e+06
tpcc,die_aspect,1.49035
tpcc,excepted_endpoints,11244
tpcc,exceptions,11
tpcc,hold_slack_ns,0.112936
tpcc,max_delays_ns,53.333
tpcc,period_ns,13.333
tpcc,power_mw,142.322
tpcc,setup_slack_ns,0.171855
tpcc,synth_cells,64054
tpcc,timed_endpoints,68791
tpcc,wire_length_um,4.91794e+06
tpcc_a1,bench_cycles,64477
tpcc_a1,bench_throughput_msps,37.501
tpcc_a1,cell_area_um2,828590
tpcc_a1,core_area_um2,3.98933e+06
tpcc_a1,die_area_um2,4.07599e+06
tpcc_a1,die_aspect,1.49035
tpcc_a1,excepted_endpoints,11244
tpcc_a1,exceptions,11
tpcc_a1,hold_slack_ns,0.112936
tpcc_a1,max_delays_ns,53.333
tpcc_a1,period_ns,13.333
tpcc_a1,power_mw,141.999
tpcc_a1,setup_slack_ns,0.171548
tpcc_a1,synth_cells,64437
tpcc_a1,timed_endpoints,68791
tpcc_a1,wire_length_um,4.91992e+06
tpcc_b0,bench_cycles,63874
tpcc_b0,bench_throughput_msps,37.501
tpcc_b0,cell_area_um2,829011
tpcc_b0,core_area_um2,3.81891e+06
tpcc_b0,die_area_um2,3.9033e+06
tpcc_b0,die_aspect,1.42721
tpcc_b0,excepted_endpoints,11232
tpcc_b0,exceptions,11
tpcc_b0,hold_slack_ns,0.139369
tpcc_b0,max_delays_ns,53.333
tpcc_b0,period_ns,13.333
tpcc_b0,power_mw,141.338
tpcc_b0,setup_slack_ns,0.243473
tpcc_b0,synth_cells,64054
tpcc_b0,timed_endpoints,68785
tpcc_b0,wire_length_um,4.4747e+06
