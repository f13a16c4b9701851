# Hand-off views of the final block: the abstract (VIEW=abstract), or the timing model of one corner (VIEW=slow or
# VIEW=fast). Each corner gets a session of its own, because a model written with both corners loaded takes
# the slow clock-to-output for the fast one and hides hold misses at the chip level.

source flow/settings.tcl
set view $::env(VIEW)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

switch -- $view {
    abstract { set libraries {} }
    slow { set libraries $liberty_files }
    fast { set libraries $fast_liberty_files }
    default { error "VIEW is abstract, slow or fast, not $view" }
}
foreach file $libraries {
    read_liberty $file
}
read_db $flow_dir/6_final.odb

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
} else {
    # The model is timed in functional mode from the written constraints without their driving cells, which
    # would otherwise count an outside buffer into every arc of the model.
    set handle [open $flow_dir/6_final_func.sdc r]
    set constraints [split [read $handle] \n]
    close $handle
    set model_sdc $flow_dir/timing_model_$view.sdc
    set handle [open $model_sdc w]
    foreach line $constraints {
        if {![string match set_driving_cell* $line]} {
            puts $handle $line
        }
    }
    close $handle
    read_sdc $model_sdc
    read_spef $flow_dir/6_final_$view.spef
    write_timing_model -library_name ${top}_$view $handoff_dir/${top}_$view.lib
}
