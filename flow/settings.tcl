# Risle-LL flow settings, by stage

set top risle_ll
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set views_dir [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : "build/views"}]
set report_dir $flow_dir/reports

# Synthesis keeps these modules within their own borders, each built once for all its places, and writes the
# netlist flat under today's instance paths. A unit whose RTL is unchanged then comes out as before, so that a
# functional ECO can be proved against a new synthesis register by register.
set kept_modules {}
# The units. The transmit scheduler's ECRC trees are what a flat synthesis rebuilt in another order when other
# units changed, which left sign-off's proof of release 1.3's ECO undecided.
lappend kept_modules tx_scheduler link_sequencer link_control rx_checker rx_buffer st_unit reg_block
# Crossing FIFOs, one module at u_tx_fifo and u_rx_fifo
lappend kept_modules cdc_fifo
# Count, settings and single-bit synchronizers, kept apart from the top's own logic, which changes with every new
# port or place (release 1.3 added a fourth count synchronizer)
lappend kept_modules count_sync settings_sync sync_cell
# Clock controllers and reset synchronizers, whose kit cells and stages the constraints and the crossing list name
lappend kept_modules clock_controller reset_sync

# Libraries: slow corner (SS) for synthesis and placement, fast corner (FF) added from the clock tree on, LVT
# first, then the macros' run-time views. The macros have a typical view only, which serves every corner. The
# typical corner (TT) serves only the clock-leaf ECO, which measures clock pin slew where sign-off limits it.
set vt_flavours {L R SL}
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
foreach {corner variable} {SS liberty_files FF fast_liberty_files TT typical_liberty_files} {
    set $variable {}
    foreach vt {LVT RVT SLVT} {
        foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                            AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                            SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend $variable $platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro $macro_masters {
        lappend $variable $views_dir/$macro.lib
    }
}
set timing_modes {func shift capture}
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
# Starting utilization of the specification, which the floorplan check holds
set core_utilization 0.52
# The outline is release 1.2's, the abstract that the chip was planned with: the 52% starting utilization of its
# synthesis, 1.2:1. Later netlists keep it, and the floorplan check holds them within 52 +- 1%.
set die_width 219.672
set die_height 183.060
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
set route_layer_adjustment 0.25
set route_setup_margin 10
set route_slew_margin 20
set route_cap_margin 10

# Scan
set scan_chain_count 16

# Placement
set place_density 0.60

# Clock tree
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_buffer_vt SL
set clock_leaf_size 30
set clock_leaf_diameter 30.0
set clock_leaf_buffer BUFx6f_ASAP7_75t_R
set clock_leaf_reach 18.0
set clock_leaf_fanout 32
# Clock pin slew that the clock-leaf ECO holds at the typical corner: sign-off's 60 ps less a margin
set clock_pin_slew_target 55.0
set scan_balance_cell BUFx2_ASAP7_75t_R
set scan_balance_stages 12
set scan_balance_tolerance 8.0
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 5

# Finishing
set filler_cells {}
foreach vt $vt_flavours {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ECO: only what misses is mended, so hold gets no margin of its own here
set eco_hold_margin 0

# Functional ECO: the patch is repaired on placement estimates, which read hold up to about 1 ps better than
# sign-off does once routed (a new scan path at +4.8 ps after repair at 5), so its hold repair aims higher
set functional_eco_hold_margin 10

# Spare cells
# Every group holds each kind below in the given number, for a metal-only change. They are RVT, the registers'
# flavour, and the group's tie-low cell holds the inputs of all the others.
set spare_kinds {}
# A new status or counter bit, kept off the scan chains
lappend spare_kinds flop DFFHQNx1_ASAP7_75t_R 1
# Q from the flop's QN, and the polarity of a condition
lappend spare_kinds inv INVx2_ASAP7_75t_R 2
# A further enable or qualifier on a gating condition, high or low
lappend spare_kinds nand2 NAND2x1_ASAP7_75t_R 1
lappend spare_kinds nor2 NOR2x1_ASAP7_75t_R 1
# Set and clear of a status bit, or a hold term in a register's next state
lappend spare_kinds aoi21 AOI21x1_ASAP7_75t_R 1
lappend spare_kinds oai21 OAI21x1_ASAP7_75t_R 1
# One more source on a register port's read data, select and value of two sources
lappend spare_kinds aoi22 AOI22x1_ASAP7_75t_R 1
# Increment and compare bits of a counter
lappend spare_kinds xor2 XOR2x1_ASAP7_75t_R 1
lappend spare_kinds xnor2 XNOR2x1_ASAP7_75t_R 1
# A new net longer than a gate can drive
lappend spare_kinds buf BUFx2_ASAP7_75t_R 1
# Constants for a changed input. The tie-low cell also ties the group's spare inputs, and a change takes its 0
# from that net.
lappend spare_kinds tiehi TIEHIx1_ASAP7_75t_R 1
lappend spare_kinds tielo TIELOx1_ASAP7_75t_R 1

# Four rows high, a group is about 1.5 um wide and fits the 2 um between the halos of the retransmit macros
set spare_group_rows 4

# Groups on a grid of this pitch, which leaves every point of the rows about 20 um from a grid point, and one more
# group wherever a register is farther than spare_reach from a whole group. The check holds every register within
# spare_bar of one (um), and the difference leaves room for the registers that legalization moves later.
set spare_pitch 30.0
set spare_reach 22.0
set spare_bar 25.0
