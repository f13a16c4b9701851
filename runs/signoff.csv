name,figure,value
risle_ll,bench_ack_latency_cycles,5
risle_ll,bench_rx_mpkt_per_cycle,1
risle_ll,bench_tx_mpkt_per_cycle,1
risle_ll,cell_area_um2,9318.59
risle_ll,core_area_um2,38492
risle_ll,die_area_um2,40213.2
risle_ll,excepted_endpoints,842
risle_ll,exceptions,27
risle_ll,hold_slack_ns,0.006576
risle_ll,max_delays_ns,2.856
risle_ll,period_ns,1
risle_ll,power_mw,74.7273
risle_ll,setup_slack_ns,0.043929
risle_ll,synth_cells,50058
risle_ll,timed_endpoints,95584
risle_ll,wire_length_um,710756
