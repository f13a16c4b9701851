# ECO round on the final database: the last setup, hold and slew misses, then routes, fill and the final files
# again. ECO_SPEF may name the parasitics that sign-off extracted; without it the block is extracted here.

source flow/settings.tcl
set start_db $flow_dir/6_final.odb
set both_corners 1
source flow/setup.tcl
set ::clock_tree_built 1
read_modes
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef $::env(ECO_SPEF)
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/7_eco_before.spef
    read_spef $flow_dir/7_eco_before.spef
}
report_scenes $report_dir/7_eco_before_scenes.rpt

# Cells as they stand, to find the nets that the repairs touch
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repairs: slew and load, setup, then hold with the delay cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin
set_dont_use $hold_cells
detailed_placement

# New, resized and moved cells lose the wires of their nets, which are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
reroute_nets [dict values $touched]
detailed_route -output_drc $report_dir/7_eco_drc.rpt -verbose 1

# Fill, then the final files and reports under the finishing stage's names, as that stage writes them
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -dont_require_terminals -error_file $report_dir/7_eco_power_grid_$net_name.rpt
}
write_final_files $flow_dir
