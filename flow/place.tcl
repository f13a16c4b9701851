# Placement: port buffers, timing-driven global placement, scan stitching, repair and legalization

source flow/settings.tcl
set start_db $flow_dir/2_floorplan.odb
source flow/setup.tcl
read_sdc constraints/risle_ll_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports -inputs -outputs

# Each controller's gate and clock switch stand fixed beside its clock port, so that the tree starts where the
# clock enters and the placer draws the controller's own flops there too
set block [ord::get_db_block]
set core [$block getCoreArea]
set controller_inset [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
foreach {port gate_name} {clk_link u_link_clock.u_gate.u_icg clk_host u_host_clock.u_gate.u_icg} {
    set gate [$block findInst $gate_name]
    set cells [list $gate [clock_switch $gate]]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    if {[$pin xMin] < [$core xMin]} {
        set x [expr {[$core xMin] + $controller_inset}]
    } else {
        set x [expr {[$core xMax] - $controller_inset - $width}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_y < [$box yMin] || $pin_y >= [$box yMax] || $x < [$box xMin] || $x + $width > [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        # Step clear of the taps in the row
        foreach tap [$block getInsts] {
            if {[[$tap getMaster] getName] ne $tap_cell} continue
            set tap_box [$tap getBBox]
            if {[$tap_box yMin] != [$box yMin]} continue
            if {[$tap_box xMin] < $x + $width && $x < [$tap_box xMax]} {
                set x [expr {[$tap_box xMax] + $site}]
            }
        }
        foreach inst $cells {
            place_inst -name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]]] \
                -orientation [$row getOrient] -status FIRM
            incr x [[$inst getMaster] getWidth]
        }
        break
    }
}

global_placement -timing_driven -density $place_density

source flow/scan.tcl
stitch_scan_chains $scan_chain_count
buffer_scan_enable

source flow/spares.tcl
insert_spare_cells

estimate_parasitics -placement
repair_design
# Paths from the host's ready inputs fan out to the 280-bit host receive register and its skid copy; with ideal
# clocks the placed design is timed as the specification's placed-timing target asks, so repair here as well
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/3_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/3_place_worst.rpt
report_worst_slack -max > $report_dir/3_place_slack.rpt
report_tns >> $report_dir/3_place_slack.rpt
report_design_area >> $report_dir/3_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

check_spare_cells
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
