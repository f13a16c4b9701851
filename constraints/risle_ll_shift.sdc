# Risle-LL scan shift mode (ps, fF)

set constraints_dir [file dirname [info script]]

# Scan clock from the tester
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Mode
# The tester holds the functional clocks low while it shifts and starts them before scan_en falls, so only
# clk_scan runs here and the controllers' own flops hold their state.
set_case_analysis 0 [get_ports {clk_link clk_host}]
# The tester holds scan_mode high through shift and capture. scan_en stays free, so its tree to every
# scan-enable pin is timed against clk_scan before the first capture pulse.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds scan_en high while it shifts, so each controller's switch passes clk_scan. The switch is held
# at its own select pins rather than at scan_en, which would stop the timing of the scan-enable tree.
set_case_analysis 1 [get_pins {u_link_clock.u_switch/A1 u_host_clock.u_switch/A1}]
set_case_analysis 0 [get_pins {u_link_clock.u_switch/B1 u_host_clock.u_switch/B1}]

# Drivers, loads and on-chip variation
source [file join $constraints_dir environment.sdc]

# Tester budgets on every other port
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]
set tester_inputs [delete_from_list [all_inputs] [get_ports {clk_link clk_host clk_scan scan_mode}]]
set_input_delay {*}$tester -max 4000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# Functional data into the scan flops
set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
set scan_data_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
# The tester holds scan_en high through every shift pulse, and the scan-enable tree is timed above to settle before
# the next one, so each scan flop's multiplexer takes SI and nothing that reaches its D pin is captured on
# clk_scan. The path is cut from every start point, since the multiplexer makes the start point irrelevant. SI, SE,
# the SRAM inputs, the asynchronous set and reset pins and the D pins of the plain flops keep their checks, and
# capture mode times the D pins on the functional clocks.
set_false_path -to $scan_data_pins
