# Fill, final checks, the final database, netlist and parasitics, after the clock-leaf ECO

source flow/settings.tcl
set start_db $flow_dir/5_eco.odb
set both_corners 1
source flow/setup.tcl
set ::clock_tree_built 1
read_modes

# Filler cells only. Decap cells put after routing can come too close to the wires on M1.
filler_placement $filler_cells
global_connect

check_placement -verbose
# The supplies have no block pins. They are fed at the bumps that sign-off takes as power sources.
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -dont_require_terminals -error_file $report_dir/6_power_grid_$net_name.rpt
}

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $flow_dir/6_final.v

# ASAP7 has one set of extraction rules, so the slow and the fast corner get the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $flow_dir/6_final_$corner.spef
}
read_spef $flow_dir/6_final_slow.spef

foreach mode $timing_modes {
    write_sdc -mode $mode $flow_dir/6_final_$mode.sdc
}

report_check_types -max_slew -violators > $report_dir/6_final_electrical.rpt
report_check_types -max_capacitance -violators >> $report_dir/6_final_electrical.rpt
report_check_types -max_fanout -violators >> $report_dir/6_final_electrical.rpt
report_scenes $report_dir/6_final_scenes.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/6_final_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/6_final_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/6_final_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/6_final_worst.rpt
report_tns > $report_dir/6_final_slack.rpt
report_tns -min >> $report_dir/6_final_slack.rpt
report_design_area >> $report_dir/6_final_slack.rpt
report_domain_clocks $report_dir/6_final_clock.rpt
report_cell_usage > $report_dir/6_final_cells.rpt
