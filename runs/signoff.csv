name,figure,value
risle_ll,bench_ack_latency_cycles,5
risle_ll,bench_rx_mpkt_per_cycle,1
risle_ll,bench_tx_mpkt_per_cycle,1
risle_ll,cell_area_um2,9323.05
risle_ll,core_area_um2,38492
risle_ll,die_area_um2,40213.2
risle_ll,excepted_endpoints,842
risle_ll,exceptions,27
risle_ll,hold_slack_ns,0.004495
risle_ll,max_delays_ns,2.856
risle_ll,period_ns,1
risle_ll,power_mw,71.4625
risle_ll,setup_slack_ns,0.01747
risle_ll,synth_cells,50159
risle_ll,timed_endpoints,95584
risle_ll,wire_length_um,723184
