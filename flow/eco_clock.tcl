# Clock-leaf ECO on the routed database. Sign-off holds every clock pin to 60 ps of slew at the typical
# corner, which the flow's slow and fast corners do not show: in run 10 one leaf of 31 registers reached
# 60.4 ps at its farthest pin. Every leaf with a clock pin over clock_pin_slew_target at the typical corner,
# with the extracted parasitics, has the farther half of its sinks moved to a copy of its buffer placed among
# them on the same parent net. Only the new buffers move, and only the nets whose pins changed are routed again.

source flow/settings.tcl
source flow/clock_leaves.tcl
file mkdir $flow_dir $report_dir
foreach file $typical_liberty_files {
    read_liberty $file
}
read_db $flow_dir/5_route.odb
source $platform_dir/setRC.tcl
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]

# Functional mode. Its case analysis holds the controllers' gate enables at 1, and the timer then passes no
# rising edge through the gates; freeing scan_mode changes no clock path.
read_sdc constraints/risle_ll_func.sdc
unset_case_analysis [get_ports scan_mode]
set_propagated_clock [all_clocks]

proc extract {name} {
    global platform_dir flow_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $flow_dir/$name.spef
    read_spef $flow_dir/$name.spef
}

# Clock pins of registers and macros with their slew at the typical corner, worst first
proc clock_pin_slews {} {
    set rows {}
    foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} continue
        lappend rows [list [get_full_name $pin] $slew]
    }
    return [lsort -real -decreasing -index 1 $rows]
}

proc report_worst {label rows count} {
    puts "$label: worst clock pin slews at the typical corner"
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        lassign $row name slew
        set net [[[ord::get_db_block] findITerm $name] getNet]
        puts [format "  %6.1f ps  %s  (%s, %d pins)" $slew $name [$net getName] [llength [$net getITerms]]]
    }
}

extract 5_eco_before
set rows [clock_pin_slews]
report_worst "Before" $rows 10

# Leaf nets with a pin over the target
set leaves {}
foreach row $rows {
    lassign $row name slew
    if {$slew <= $clock_pin_slew_target} break
    set net [[$block findITerm $name] getNet]
    if {[$net getName] ni $leaves} { lappend leaves [$net getName] }
}
puts "Leaves over $clock_pin_slew_target ps: [llength $leaves]"

# Clock arrival at every sink of those leaves before the split, with estimated wires like the sizing below
set arrival_before {}
if {[llength $leaves]} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    foreach name $leaves {
        foreach sink [leaf_sinks [$block findNet $name]] {
            set pin [get_pins [[lindex $sink 0] getName]]
            dict set arrival_before [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
}

# Split each of them
set moved_nets {}
set new_cells {}
set split 0
foreach name $leaves {
    set net [$block findNet $name]
    set buffer [[$net getFirstOutput] getInst]
    set sinks [leaf_sinks $net]
    set far [lrange $sinks [expr {[llength $sinks] / 2}] end]

    # SRAM clock pins load a leaf heavily, so on such a leaf all registers move to the copy and the SRAMs keep
    # the buffer. Halving the leaf left 64.5 ps on a leaf with two SRAMs.
    set registers [lmap sink $sinks { if {[[[lindex $sink 0] getInst] isBlock]} continue; set sink }]
    if {[llength $registers] < [llength $sinks]} {
        set far $registers
    }
    if {[llength $far] < 2} {
        error "clock leaf $name has [llength $sinks] sinks, too few to split"
    }
    lassign [copy_clock_buffer $buffer clkbuf_eco_$split clknet_eco_$split] copy copy_net
    move_sinks_to_copy $far $copy $copy_net
    lappend moved_nets [clock_buffer_input_net $buffer] $net $copy_net
    lappend new_cells $copy
    puts "Split $name: [llength $far] of [llength $sinks] sinks to [$copy getName] ([[$buffer getMaster] getName])"
    incr split
}

# A copy drives fewer sinks over shorter wires than its leaf did, so its registers would see their clock early
# and lose setup on port paths (-4.6 ps into u_st_unit.rx_out_data_q[19] with a copy of the leaf's own size).
# Each copy takes the size among the clock buffers of its flavour that brings its sinks' mean arrival nearest
# to where it was, within the slew target.
set candidates {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp "^BUFx\\d+f?_ASAP7_75t_$clock_buffer_vt\$" [$master getName]]} { lappend candidates $master }
    }
}
foreach copy $new_cells {
    set pins [lmap sink [leaf_sinks [[$copy findITerm Y] getNet]] { get_pins [[lindex $sink 0] getName] }]
    set before 0.0
    foreach pin $pins { set before [expr {$before + [dict get $arrival_before [get_full_name $pin]]}] }
    set before [expr {$before / [llength $pins]}]
    set best ""
    foreach master $candidates {
        $copy swapMaster $master
        estimate_parasitics -placement
        set after 0.0
        set worst_slew 0.0
        foreach pin $pins {
            set after [expr {$after + [get_property $pin arrival_max_rise]}]
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
        }
        set shift [expr {abs($after / [llength $pins] - $before)}]
        if {$worst_slew <= $clock_pin_slew_target && ($best eq "" || $shift < [lindex $best 1])} {
            set best [list $master $shift]
        }
    }
    if {$best eq ""} {
        error "no clock buffer keeps [$copy getName]'s sinks under $clock_pin_slew_target ps"
    }
    $copy swapMaster [lindex $best 0]
    puts [format "Copy %s: %s, mean arrival %.1f ps from before the split" [$copy getName] \
              [[lindex $best 0] getName] [lindex $best 1]]
}

if {$split > 0} {
    # Only the new buffers are legalized; every other cell keeps its place
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $new_cells} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set moved_nets [lsort -unique $moved_nets]
    foreach net $moved_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [llength $moved_nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
    extract 5_eco_after
    set rows [clock_pin_slews]
    report_worst "After" $rows 10
}

set worst [lindex $rows 0 1]
puts [format "Clock leaves split: %d; worst clock pin slew at the typical corner %.1f ps (target %.1f)" \
          $split $worst $clock_pin_slew_target]
source flow/spares.tcl
check_spare_cells
write_db $flow_dir/5_eco.odb
if {$worst > $clock_pin_slew_target} {
    error [format "clock pin slew %.1f ps is still over %.1f ps after the ECO" $worst $clock_pin_slew_target]
}
