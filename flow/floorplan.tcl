# Floorplan: outline, keep-out, macros, taps, power grid, pins and the scan swap

source flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} { ord::dbu_to_microns $value }
proc snap {value step} { expr {round($value / $step) * $step} }

# Synthesized cell area and macro area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline. The die is release 1.2's (flow/settings.tcl), and the row and site grid snaps its core edges.
set row_height 0.270
set site_width 0.054
set core_left [snap $core_margin $site_width]
set core_bottom [snap $core_margin $row_height]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core utilization %.1f%%" \
          $cell_area $macro_area $die_width $die_height \
          [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# PLL keep-out at the northwest corner. Rows are cut back to its east side so that neither taps nor cells land in
# it, and a hard blockage and the pin exclusion keep the placer and the pin placer out.
set keepout_side [expr {$keepout_fraction * $die_height}]
set keepout_bottom [expr {$die_height - $keepout_side}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $keepout_bottom || [microns [$box xMin]] >= $keepout_side} continue
    set site_dbu [[$row getSite] getWidth]
    set first_site [expr {int(ceil(($keepout_side * $dbu - [$box xMin]) / double($site_dbu)))}]
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set site_count [expr {[$row getSiteCount] - $first_site}]
    set row_site [$row getSite]
    set spacing [$row getSpacing]
    set origin_x [expr {[$box xMin] + $first_site * $site_dbu}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $site_count $spacing
}
create_blockage -region [list 0 $keepout_bottom $keepout_side $die_height]

# Macros, from the data flow. Each lower-left corner is worked out on the core and the macro is then placed with
# its pins (left edge, M4) towards the logic it serves: R0 faces west, MY faces east.
set macro_sizes {}
foreach name $macro_masters {
    set master [[ord::get_db] findMaster $name]
    dict set macro_sizes $name [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [dict get $macro_sizes fakeram_256x64] retx_width retx_height
lassign [dict get $macro_sizes fakeregfile_32x46] fifo_width fifo_height
lassign [dict get $macro_sizes fakeram_256x128] bank_width bank_height
lassign [dict get $macro_sizes fakeram7_256x32] side_width side_height
lassign [dict get $macro_sizes fakeram7_64x256] context_width context_height
set middle [expr {$die_width / 2.0}]
set macro_places {}

# Retransmit buffer in the north of the link half, east of the keep-out: three on the top row, two below, each
# with a channel on its west side towards the sequencer
set retx_top [expr {$core_top - $retx_height}]
set retx_lower [expr {$retx_top - $macro_channel - $retx_height}]
set retx_places [list \
    0 [list 0 $retx_top] 1 [list 1 $retx_top] 2 [list 2 $retx_top] \
    3 [list 0 $retx_lower] 4 [list 1 $retx_lower]]
foreach {index place} $retx_places {
    lassign $place column y
    set x [expr {$keepout_side + $macro_channel + $column * ($retx_width + $macro_channel)}]
    lappend macro_places u_link_sequencer.u_retx_ram$index.u_macro $x $y R0
}
set retx_right [expr {$keepout_side + 3 * ($retx_width + $macro_channel)}]

# Receive buffer on the south edge of the host half, kept clear of the east pins. The side macros stack in one
# column, and each pair of data macros faces a shared channel.
set bank_edge_gap 8.0
set pair_width [expr {2 * $bank_width + $macro_channel}]
set pair_gap [expr {2 * $macro_halo}]
set bank_right [expr {$core_right - $bank_edge_gap}]
set pair1_left [expr {$bank_right - $pair_width}]
set pair0_left [expr {$pair1_left - $pair_gap - $pair_width}]
set side_left [expr {$pair0_left - $pair_gap - $side_width}]
set bank_left [expr {$side_left - $macro_channel}]
lappend macro_places \
    u_rx_buffer.u_bank0_lo.u_macro $pair0_left $core_bottom MY \
    u_rx_buffer.u_bank0_hi.u_macro [expr {$pair0_left + $bank_width + $macro_channel}] $core_bottom R0 \
    u_rx_buffer.u_bank1_lo.u_macro $pair1_left $core_bottom MY \
    u_rx_buffer.u_bank1_hi.u_macro [expr {$pair1_left + $bank_width + $macro_channel}] $core_bottom R0 \
    u_rx_buffer.u_bank0_side.u_macro $side_left $core_bottom R0 \
    u_rx_buffer.u_bank1_side.u_macro $side_left [expr {$core_bottom + $side_height}] R0

# Crossing FIFOs along the boundary between the halves: transmit in the north just east of the retransmit
# macros, receive in the south just west of the receive buffer. Each is two columns of three facing a channel
# that holds the pointer logic of both sides.
set fifo_pair_width [expr {2 * $fifo_width + $fifo_channel}]
set tx_fifo_left [expr {max($middle, $retx_right + $pair_gap)}]
set rx_fifo_left [expr {min($middle - $pair_gap, $bank_left - $pair_gap) - $fifo_pair_width}]
set half_height [expr {($core_top - $core_bottom) / 2.0}]
set slot [expr {$half_height / 3.0}]
foreach {fifo left bottom} [list u_tx_fifo $tx_fifo_left [expr {$core_bottom + $half_height}] u_rx_fifo $rx_fifo_left $core_bottom] {
    for {set row 0} {$row < 3} {incr row} {
        set y [expr {$bottom + $row * $slot + ($slot - $fifo_height) / 2.0}]
        lappend macro_places $fifo.u_ram[expr {2 * $row}].u_macro $left $y MY
        lappend macro_places $fifo.u_ram[expr {2 * $row + 1}].u_macro [expr {$left + $fifo_width + $fifo_channel}] $y R0
    }
}

# Context table in the middle of the host half, above the receive buffer, facing the transfer unit to its west
set context_left [expr {$middle + ($core_right - $middle - $context_width) / 2.0 + $macro_channel}]
set context_bottom [expr {$core_bottom + $bank_height + 2 * $macro_channel}]
lappend macro_places u_st_unit.u_context_ram.u_macro $context_left $context_bottom R0

# Place them, then check them against the core, the keep-out and each other
set placed_boxes {}
foreach {name x y orient} $macro_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "macro instance $name is not in the netlist"
    }
    set master_name [[$inst getMaster] getName]
    lassign [dict get $macro_sizes $master_name] width height
    set x [snap $x $site_width]
    set y [snap $y $row_height]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_left || $y0 < $core_bottom || $x1 > $core_right || $y1 > $core_top} {
        error "macro $name at $box lies outside the core"
    }
    if {$x0 < $keepout_side && $y1 > $keepout_bottom} {
        error "macro $name at $box reaches into the keep-out"
    }
    foreach {other other_box} $placed_boxes {
        lassign $other_box u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            error "macro $name at $box overlaps $other"
        }
    }
    lappend placed_boxes $name $box
}
if {$macro_count != [llength $placed_boxes] / 2} {
    error "the netlist has $macro_count macros, the floorplan places [expr {[llength $placed_boxes] / 2}]"
}

# Channels between facing macros are kept for their pins' wiring. Soft blockages keep the placer's logic out and
# still let repair buffers in.
create_blockage -soft -region [list [expr {$keepout_side + $macro_channel}] $retx_lower $retx_right $core_top]
create_blockage -soft -region [list $tx_fifo_left [expr {$core_bottom + $half_height}] \
                                    [expr {$tx_fifo_left + $fifo_pair_width}] $core_top]
create_blockage -soft -region [list $rx_fifo_left $core_bottom [expr {$rx_fifo_left + $fifo_pair_width}] \
                                    [expr {$core_bottom + $half_height}]]
create_blockage -soft -region [list $side_left $core_bottom $bank_right [expr {$core_bottom + $bank_height}]]

# Macro halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid and pins
source flow/pdn.tcl
source flow/pins.tcl

# Scan flops in place of the plain ones
source flow/scan.tcl
swap_scan_flops

# The controllers' switches and the reset bypasses are kit cells of the RTL, and repair leaves them as they are
set test_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_(link|host)_clock\.u_(switch|shift_select|shift_invert)$} [$inst getName]]
        || [regexp {^u_(link|host)(_cross)?_reset\.u_(bypass|mode_invert)$} [$inst getName]]} {
        lappend test_cells [$inst getName]
    }
}
if {[llength $test_cells] != 14} {
    error "found [llength $test_cells] of the 14 controller and reset bypass cells"
}
set_dont_touch $test_cells

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
