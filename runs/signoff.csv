name,figure,value
risle_ll,bench_ack_latency_cycles,5
risle_ll,bench_rx_mpkt_per_cycle,1
risle_ll,bench_tx_mpkt_per_cycle,1
risle_ll,cell_area_um2,9548.21
risle_ll,core_area_um2,38492
risle_ll,die_area_um2,40213.2
risle_ll,excepted_endpoints,13758
risle_ll,exceptions,28
risle_ll,hold_slack_ns,0.005778
risle_ll,max_delays_ns,2.856
risle_ll,period_ns,1
risle_ll,power_mw,69.7391
risle_ll,setup_slack_ns,0.042168
risle_ll,synth_cells,53528
risle_ll,timed_endpoints,84549
risle_ll,wire_length_um,745924
risle_ll_eco,bench_ack_latency_cycles,5
risle_ll_eco,bench_rx_mpkt_per_cycle,1
risle_ll_eco,bench_tx_mpkt_per_cycle,1
risle_ll_eco,cell_area_um2,9238.97
risle_ll_eco,core_area_um2,38492
risle_ll_eco,die_area_um2,40213.2
risle_ll_eco,excepted_endpoints,13698
risle_ll_eco,exceptions,28
risle_ll_eco,hold_slack_ns,0.006045
risle_ll_eco,max_delays_ns,2.856
risle_ll_eco,period_ns,1
risle_ll_eco,power_mw,69.3111
risle_ll_eco,setup_slack_ns,0.046604
risle_ll_eco,synth_cells,50646
risle_ll_eco,timed_endpoints,84200
risle_ll_eco,wire_length_um,726345
