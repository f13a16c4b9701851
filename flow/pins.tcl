# Pins: PHY west below the keep-out, host east, register port on the north edge of the host half, scan south

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

set_io_pin_constraint -pin_names [port_names {phy_* clk_link rst_link_n}] -region left:0-$keepout_bottom
set_io_pin_constraint -pin_names [port_names {host_* clk_host rst_host_n}] -region right:*
set_io_pin_constraint -pin_names [port_names {reg_*}] -region top:[expr {$middle + 2.0}]-[expr {$die_width - 2.0}]
set_io_pin_constraint -pin_names [port_names {scan_* clk_scan}] -region bottom:*

place_pins -hor_layers $pin_layers_vertical_edges -ver_layers $pin_layers_horizontal_edges \
    -exclude left:$keepout_bottom-$die_height -exclude top:0-$keepout_side
