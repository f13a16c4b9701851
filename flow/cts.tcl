# Clock trees: one per fast domain from its controller, with the SRAM clock pins hung on the register tree

source flow/settings.tcl
set start_db $flow_dir/3_place.odb
set both_corners 1
source flow/setup.tcl
source flow/clock_leaves.tcl
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at about 19
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Port buffers. Timing-driven placement can merge a port's buffer into the logic behind it, while every port
# that switches must meet a buffer first. Bare ports get one back, and all port buffers are kept from here on.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else { continue } }]
    } else {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else { continue } }]
    }
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        lappend port_buffers [[lindex $loads 0] getName]
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name port_buffer -net_name port_buffered
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
    puts "Port [$bterm getName] buffered again"
}
set_dont_touch $port_buffers

# Controllers: the gate and the clock switch stay as synthesized, so that the capture pulses and the switch
# between two low clocks stay as verified
set tree_roots {}
set gated_nets {}
foreach gate_name {u_link_clock.u_gate.u_icg u_host_clock.u_gate.u_icg} {
    set gate [$block findInst $gate_name]
    set switch [clock_switch $gate]
    set_dont_touch [list $gate_name [$switch getName]]
    lappend tree_roots [$switch getName]
    dict set gated_nets [$switch getName] [[$gate findITerm GCLK] getNet]
}

# The tree builder's own bound on skew comes from the tool set-up (CTS_ARGS). The leaves are sized in the plan's
# clock tree section. The SRAM clock pins stay on the tree, and the builder gives each a leaf of its own, balanced
# with the registers.
clock_tree_synthesis {*}$::env(CTS_ARGS) -sink_clustering_size $clock_leaf_size \
    -sink_clustering_max_diameter $clock_leaf_diameter -sink_clustering_buffer $clock_leaf_buffer

# The tree builder chose RVT buffers, the flavour of nearly all registers, and RVT trees missed the 350 ps of
# insertion from the port through the controller (453 ps on clk_host). Every tree buffer goes to the
# clock_buffer_vt flavour of the same size.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]]} continue
    if {![regexp {^(BUF[^_]*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt] || $vt eq $clock_buffer_vt} continue
    $inst swapMaster [[ord::get_db] findMaster $stem$clock_buffer_vt]
    incr swapped
}
puts "Clock buffers: $swapped swapped to the $clock_buffer_vt flavour"

# The switch at the top of the tree above a clock net, and whether a clock gate lies between. Only tree buffers
# and gates are followed, each through its clock input, so that a gate's enable logic is never taken for a
# branch of the tree.
proc tree_root {net} {
    global tree_root_cache
    set key [$net getName]
    if {![info exists tree_root_cache($key)]} {
        set tree_root_cache($key) {"" 0}
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[$inst getName] in $::tree_roots} {
                set tree_root_cache($key) [list [$inst getName] 0]
            } elseif {[string match ICG* $master]} {
                set tree_root_cache($key) [list [lindex [tree_root [[$inst findITerm CLK] getNet]] 0] 1]
            } elseif {[string match BUF* $master]} {
                set tree_root_cache($key) [tree_root [clock_buffer_input_net $inst]]
            }
        }
    }
    return $tree_root_cache($key)
}

# Leaf nets of each tree, with the place of the buffer that drives them
set leaves {}
foreach pin [all_registers -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[$iterm getInst] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [tree_root $net] root gated
    if {$root eq ""} continue
    dict set leaves [$net getName] [list $root {*}[[$driver getInst] getLocation] $gated]
}

# Stretched and crowded leaves. The tree builder can gather a leaf's registers from a strip 40 um long, or
# hang 48 of them on one buffer, and their clock pins then see up to 75 ps of slew at the typical corner,
# against sign-off's 60. The registers farther than leaf_reach from their buffer, or the farther half of a leaf
# with more than leaf_fanout of them, move to a copy of the buffer placed among them on the same parent net.
set leaf_reach [expr {round($clock_leaf_reach * [$block getDbUnitsPerMicron])}]
set split 0
foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set sinks [leaf_sinks $net]
    set far [lmap sink $sinks { if {[lindex $sink 3] > $leaf_reach} { set sink } else { continue } }]
    if {[llength $sinks] > $clock_leaf_fanout && [llength $far] < [llength $sinks] / 2} {
        set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
    }
    if {[llength $far] < 2} continue
    lassign [copy_clock_buffer [[$net getFirstOutput] getInst] clkbuf_split_$split clknet_split_$split] copy copy_net
    move_sinks_to_copy $far $copy $copy_net
    incr split
}
puts "Stretched leaves: $split split"
detailed_placement
estimate_parasitics -placement

report_clock_latency > $report_dir/4_cts_latency_before_repair.rpt
report_clock_skew >> $report_dir/4_cts_latency_before_repair.rpt

# Port budgets follow the mean arrival at the port registers once the tree exists, so the constraints are
# read again before timing repair.
set ::clock_tree_built 1
read_modes

# Scan clock balance. The tree builder stops clk_scan at the two clock switches and lets it reach them at
# different times. In shift mode every port and crossing of the domain that is clocked late against the mean
# would then be padded for hold, so the earlier switch's scan clock input is delayed, one buffer at a time,
# until the mean early arrivals of the two domains' registers meet.
proc mean_scan_arrival {pins} {
    set total 0.0
    set count 0
    foreach scene {shift_slow shift_fast} {
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
            if {[regexp {\(clk_scan \^\) r ([-0-9.]+):} $text -> early]} {
                set total [expr {$total + $early}]
                incr count
            }
        }
    }
    expr {$total / max($count, 1)}
}

# A sample of each domain's register clock pins is enough for the mean
set domain_pins {}
dict for {name leaf} $leaves {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
            dict lappend domain_pins [lindex $leaf 0] [get_pins [$iterm getName]]
        }
    }
}
dict for {root pins} $domain_pins {
    set step [expr {max(1, [llength $pins] / 300)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    dict set domain_pins $root $sample
}

set_mode shift
lassign $tree_roots link_switch host_switch
for {set stage 0} {$stage <= $scan_balance_stages} {incr stage} {
    estimate_parasitics -placement
    set link_mean [mean_scan_arrival [dict get $domain_pins $link_switch]]
    set host_mean [mean_scan_arrival [dict get $domain_pins $host_switch]]
    puts [format "Scan clock balance %d: link %.1f ps, host %.1f ps" $stage $link_mean $host_mean]
    if {abs($link_mean - $host_mean) < $scan_balance_tolerance || $stage == $scan_balance_stages} break

    # Each of the switch's scan clock inputs gets one more buffer
    set switch [$block findInst [expr {$link_mean < $host_mean ? $link_switch : $host_switch}]]
    set gated_net [dict get $gated_nets [$switch getName]]
    lassign [$switch getLocation] x y
    unset_dont_touch [$switch getName]
    foreach iterm [switch_clock_pins $switch [[$gated_net getFirstOutput] getInst]] {
        if {[$iterm getNet] eq $gated_net} continue
        insert_buffer -buffer_cell $scan_balance_cell -load_pins [get_pins [$iterm getName]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name scan_clock_delay -net_name scan_clock_delayed
    }
    set_dont_touch [$switch getName]
}
detailed_placement
read_modes
estimate_parasitics -placement
report_scenes $report_dir/4_cts_scenes_before_repair.rpt

# Setup first, then hold with the delay cells, which the platform's dont-use list bars
repair_timing -setup -setup_margin 0
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -violators > $report_dir/4_cts_electrical.rpt
report_check_types -max_capacitance -violators >> $report_dir/4_cts_electrical.rpt
report_check_types -max_fanout -violators >> $report_dir/4_cts_electrical.rpt
report_scenes $report_dir/4_cts_scenes.rpt
report_clock_latency > $report_dir/4_cts_clock.rpt
report_clock_skew >> $report_dir/4_cts_clock.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/4_cts_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/4_cts_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/4_cts_worst.rpt
report_worst_slack -max > $report_dir/4_cts_slack.rpt
report_worst_slack -min >> $report_dir/4_cts_slack.rpt
report_tns >> $report_dir/4_cts_slack.rpt
report_design_area >> $report_dir/4_cts_slack.rpt

source flow/spares.tcl
check_spare_cells
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
