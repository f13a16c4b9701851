# PHY and host interfaces, counted from the mean clock arrival at their port registers

source /opt/signoff/sdc.tcl

# PHY interface, west edge
set phy [at_mean_arrival clk_link]
set phy_inputs [get_ports {phy_rx_valid phy_rx_data[*]}]
set phy_outputs [get_ports {phy_tx_valid phy_tx_data[*]}]
set_input_delay {*}$phy -max 350 $phy_inputs
set_input_delay {*}$phy -min 0 $phy_inputs
set_output_delay {*}$phy -max 350 $phy_outputs
set_output_delay {*}$phy -min 0 $phy_outputs

# Host interface, east edge
set host [at_mean_arrival clk_host]
set host_inputs [get_ports {host_tx_valid host_tx_data[*] host_tx_side[*] host_rx_ready host_wa_ready}]
set host_outputs [get_ports {host_tx_ready[*] host_rx_valid host_rx_data[*] host_rx_side[*] host_wa_valid host_wa_addr[*]}]
set_input_delay {*}$host -max 475 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 475 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs
