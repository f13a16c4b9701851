name,figure,value
risle_ll,bench_ack_latency_cycles,5
risle_ll,bench_rx_mpkt_per_cycle,1
risle_ll,bench_tx_mpkt_per_cycle,1
risle_ll,cell_area_um2,9547.83
risle_ll,core_area_um2,38608.2
risle_ll,die_area_um2,40331.9
risle_ll,excepted_endpoints,1918
risle_ll,exceptions,25
risle_ll,hold_slack_ns,0.007884
risle_ll,max_delays_ns,2.856
risle_ll,period_ns,1
risle_ll,power_mw,73.9909
risle_ll,setup_slack_ns,0.047465
risle_ll,synth_cells,51036
risle_ll,timed_endpoints,95588
risle_ll,wire_length_um,719285
