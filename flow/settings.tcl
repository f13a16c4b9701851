# Risle-LL flow settings, by stage

set top risle_ll
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views_dir [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/views"}]
set report_dir $flow_dir/reports

# Libraries: slow corner, LVT first, then the macros' run-time views
set vt_flavours {L R SL}
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                        OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $macro_masters {
    lappend liberty_files $views_dir/$macro.lib
}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lef_files $platform_dir/lef/$macro.lef
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4* DFFLQx4*}

# Floorplan
set core_utilization 0.52
set die_aspect_ratio 1.2
set core_margin 2.16
set keepout_fraction 0.2
set macro_halo 2.0
set macro_channel 6.0
set fifo_channel 8.0
set tap_distance 25

# Pins
set pin_layers_vertical_edges {M4 M6}
set pin_layers_horizontal_edges {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Scan
set scan_chain_count 16

# Placement
set place_density 0.60
