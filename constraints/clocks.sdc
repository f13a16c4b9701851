# Functional clocks, asynchronous to each other

# Link clock from the PHY transmit PLL
create_clock -name clk_link -period 1000 [get_ports clk_link]
set_clock_uncertainty -setup 30 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# Host clock from the adapter fabric PLL. 3% of 952 ps is 28.6 ps, rounded up to 29.
create_clock -name clk_host -period 952 [get_ports clk_host]
set_clock_uncertainty -setup 29 [get_clocks clk_host]
set_clock_uncertainty -hold 10 [get_clocks clk_host]
