# Pins: PHY west below the keep-out, host east, register port on the north edge of the host half, scan south

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# Each fast clock enters in the middle of its domain's edge, where its controller and the root of its tree
# stand, and the scan clock in the middle of the south edge, about as far from both controllers.
set link_clock_y [expr {$keepout_bottom / 2.0}]
set host_clock_y [expr {$die_height / 2.0}]
set scan_clock_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names clk_link -region left:[expr {$link_clock_y - 2.0}]-[expr {$link_clock_y + 2.0}]
set_io_pin_constraint -pin_names clk_host -region right:[expr {$host_clock_y - 2.0}]-[expr {$host_clock_y + 2.0}]
set_io_pin_constraint -pin_names clk_scan -region bottom:[expr {$scan_clock_x - 2.0}]-[expr {$scan_clock_x + 2.0}]

# A pin's shape reaches half its width past its slot, so the pins stop one micron short of the keep-out
set west_pin_top [expr {$keepout_bottom - 1.0}]
set north_pin_start [expr {$keepout_side + 1.0}]
set_io_pin_constraint -pin_names [port_names {phy_* rst_link_n}] -region left:0-$west_pin_top
set_io_pin_constraint -pin_names [port_names {host_* rst_host_n}] -region right:*
set_io_pin_constraint -pin_names [port_names {reg_*}] -region top:[expr {$middle + 2.0}]-[expr {$die_width - 2.0}]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:*

place_pins -hor_layers $pin_layers_vertical_edges -ver_layers $pin_layers_horizontal_edges \
    -exclude left:$west_pin_top-$die_height -exclude top:0-$north_pin_start
