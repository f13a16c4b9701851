# Placement: port buffers, timing-driven global placement, scan stitching, repair and legalization

source flow/settings.tcl
set start_db $flow_dir/2_floorplan.odb
source flow/setup.tcl
read_sdc constraints/risle_ll_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density

source flow/scan.tcl
stitch_scan_chains $scan_chain_count
buffer_scan_enable

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/3_place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/3_place_worst.rpt
report_worst_slack -max > $report_dir/3_place_slack.rpt
report_tns >> $report_dir/3_place_slack.rpt
report_design_area >> $report_dir/3_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
