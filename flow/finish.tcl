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

source flow/spares.tcl
check_spare_cells
write_final_files $flow_dir
