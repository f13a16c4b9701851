# Risle-LL at-speed capture mode (ps, fF)

set constraints_dir [file dirname [info script]]

# Clocks
source [file join $constraints_dir clocks.sdc]

# Mode
# Capture keeps the controllers in test mode, where they gate two functional pulses into one domain.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is low for the whole capture, so the scan muxes select functional data.
set_case_analysis 0 [get_ports scan_en]
# The tester drives no scan clock or scan data during capture.
set_case_analysis 0 [get_ports {clk_scan scan_in[*]}]
# The tester holds both resets released through capture, so the test-mode bypass from the reset ports to every
# flop carries no edge here. Shift mode times that bypass against clk_scan.
set_case_analysis 1 [get_ports {rst_link_n rst_host_n}]

# On-chip variation, port budgets and asynchronous inputs
source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir register_port.sdc]

# Clock-domain crossings, with the same bounds as in functional mode
source [file join $constraints_dir crossings.sdc]

# The controllers pulse one domain at a time, so inter-domain paths are not captured.
set_false_path -hold -from [get_clocks clk_link] -to $host_crossing_registers
# The controllers pulse one domain at a time, so inter-domain paths are not captured.
set_false_path -hold -from [get_clocks clk_host] -to $link_crossing_registers
