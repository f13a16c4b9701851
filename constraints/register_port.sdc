# Register port, reset ports and static test inputs, all asynchronous to the block's clocks

# reg_req is sampled only by its two-flop synchronizer in the host domain, so it needs a bound and no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_ports reg_req]
# Same reason as the bound above.
set_false_path -hold -from [get_ports reg_req]

# Address, write data and write flag are held four host cycles from the rise of reg_req and are sampled at the
# edge at which the synchronizer's second stage rises, one to three cycles later. One host period keeps them
# settled at the earliest sampling edge.
set registers_in [get_ports {reg_write reg_addr[*] reg_wdata[*]}]
set_max_delay 952 -ignore_clock_latency -from $registers_in
# Held stable across the sampling edge by the request protocol, so hold is not checked.
set_false_path -hold -from $registers_in

# reg_rdata is stable before reg_ack rises, and the controller samples both asynchronously within two host periods.
set registers_out [get_ports {reg_ack reg_rdata[*]}]
set_max_delay 1904 -ignore_clock_latency -to $registers_out
# The controller samples these asynchronously, so hold is not checked.
set_false_path -hold -to $registers_out

# Reset ports are asserted asynchronously and released through the reset synchronizers.
set reset_ports [get_ports {rst_link_n rst_host_n}]
set_max_delay 952 -ignore_clock_latency -from $reset_ports
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# scan_capture_host is set by the tester before the pattern and held through capture.
set_max_delay 952 -ignore_clock_latency -from [get_ports scan_capture_host]
# Static for the whole pattern, so hold is not checked.
set_false_path -hold -from [get_ports scan_capture_host]
