# Global and detailed routing, then extraction and timing at both corners

source flow/settings.tcl
set start_db $flow_dir/4_cts.odb
set both_corners 1
source flow/setup.tcl
set ::clock_tree_built 1
read_modes
set_thread_count $::env(THREADS)

# Signals stay on M2 to M7, so M8 and M9 carry the power mesh alone
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# Global route
global_route -congestion_report_file $report_dir/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes $report_dir/5_global_route_scenes.rpt

# Repair on the global routes: setup, then hold with the delay cells
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Hold repair leaves weak delay cells on long wires into SRAM pins, and after extraction one came out at
# 0.38 ns against the slew limit of 0.32, above these estimates. Slew and load therefore keep a margin here.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes $report_dir/5_global_route_repaired_scenes.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/5_global_route_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/5_global_route_worst.rpt
write_db $flow_dir/5_1_grt.odb

# Detailed route. ASAP7's technology LEF has no antenna rules, so the check is kept only to show that.
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $report_dir/5_route_antenna.rpt]
puts "Antenna violations: $antenna_count"

source flow/spares.tcl
check_spare_cells
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# Extraction and timing at both corners. The timer takes the extracted parasitics through a SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_spef $flow_dir/5_route.spef
report_routed_stage 5_route
report_clock_latency > $report_dir/5_route_clock.rpt
