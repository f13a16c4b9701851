# Libraries and design for every stage

source flow/settings.tcl
file mkdir $flow_dir $report_dir

foreach file $liberty_files {
    read_liberty $file
}

# Layout from the stage before, or the synthesized netlist at the start
if {[info exists start_db]} {
    read_db $start_db
} else {
    foreach file $lef_files {
        read_lef $file
    }
    read_verilog $flow_dir/1_synth.v
    link_design $top
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
