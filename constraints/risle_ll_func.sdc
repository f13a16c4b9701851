# Risle-LL functional mode (ps, fF)

set constraints_dir [file dirname [info script]]

# Clocks
source [file join $constraints_dir clocks.sdc]

# Mode
# Functional mode holds the test controls low, so the controllers pass the port clocks straight through.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds the test controls low, so the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]
# The tester drives no scan clock or scan data outside shift.
set_case_analysis 0 [get_ports {clk_scan scan_in[*]}]

# On-chip variation, port budgets and asynchronous inputs
source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir register_port.sdc]

# Clock-domain crossings
source [file join $constraints_dir crossings.sdc]

# Each crossing ends in a two-flop synchronizer or in a register that a synchronized toggle enables, so a hold
# check across the domains is meaningless.
set_false_path -hold -from [get_clocks clk_link] -to $host_crossing_registers
# Same reason, host to link.
set_false_path -hold -from [get_clocks clk_host] -to $link_crossing_registers
