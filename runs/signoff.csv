name,figure,value
harq_lane,bench_newtx_cycles,10813
harq_lane,bench_readout_cycles,680
harq_lane,bench_readout_k2016_cycles,392
harq_lane,bench_retx_cycles,10816
harq_lane,cell_area_um2,349218
harq_lane,core_area_um2,1.55436e+06
harq_lane,die_area_um2,1.56898e+06
harq_lane,excepted_endpoints,0
harq_lane,exceptions,4
harq_lane,hold_slack_ns,0.072598
harq_lane,period_ns,10
harq_lane,power_mw,12.5395
harq_lane,setup_slack_ns,0.294818
harq_lane,synth_cells,14542
harq_lane,timed_endpoints,11633
harq_lane,wire_length_um,1.66682e+06
harq_top,bench_newtx_cycles,10813
harq_top,bench_readout_cycles,680
harq_top,bench_readout_k2016_cycles,392
harq_top,bench_retx_cycles,10816
harq_top,cell_area_um2,1.45784e+06
harq_top,core_area_um2,9.46807e+06
harq_top,die_area_um2,1.00497e+07
harq_top,excepted_endpoints,1220
harq_top,exceptions,16
harq_top,hold_slack_ns,0.028391
harq_top,max_delays_ns,10
harq_top,period_ns,10
harq_top,power_mw,86.1431
harq_top,setup_slack_ns,0.121578
harq_top,synth_cells,45136
harq_top,timed_endpoints,47972
harq_top,wire_length_um,7.89158e+06
