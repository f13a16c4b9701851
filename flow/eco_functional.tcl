# Functional ECO on the routed block: the patch of scripts/eco_patch.py goes into the start layout, and only its
# cells move and only its nets are routed again

source flow/settings.tcl
source flow/scan.tcl
set eco_dir $::env(ECO_DIR)
set start_def $::env(ECO_START_DEF)
set both_corners 1
source flow/setup.tcl
set report_dir $eco_dir/reports
file mkdir $report_dir
set ::clock_tree_built 1
read_modes
set_thread_count $::env(THREADS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
source $eco_dir/patch.tcl

# A DEF carries no global connection rules, so the supply pins of the cells added here need them again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name in the layout" }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Start state: every cell's place, and the fill, which is put back where the patch leaves room
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                              [$inst getOrient] [$inst getPlacementStatus]]
}
set start_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco_start.spef
read_spef $eco_dir/eco_start.spef
report_scenes $report_dir/eco_start_scenes.rpt
remove_fillers

# Copied cones
set new_insts {}
foreach entry $eco_cells {
    lassign $entry name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend new_insts $inst
}

# New registers, as scan flops of their size and threshold
set new_flops {}
set eco_flop_names {}
foreach entry $eco_flops {
    lassign $entry name master domain connections
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        error "ECO: no scan twin for $name ($master)"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
    lappend new_insts $inst
    lappend new_flops [list $inst $domain]
    dict set eco_flop_names $name 1
}

# Changed endpoints onto the copied cones
foreach entry $eco_reconnect {
    lassign $entry name pin old_net net_name
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_net} {
        error "ECO: $name/$pin is not on $old_net in the start layout"
    }
    $iterm disconnect
    $iterm connect [eco_net $net_name]
}

# Dead logic
set swept_nets {}
foreach name $eco_swept {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend swept_nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net [lsort -unique $swept_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "ECO: [llength $eco_cells] cells and [llength $eco_flops] registers added, [llength $eco_swept] cells and\
      $removed_nets nets swept"

# Each new cell starts at the centre of its placed neighbours' pins, in rounds, so that cells reached only
# through other new cells follow them
set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [$other getAvgXY] found x y
                if {$found} { lappend xs $x; lappend ys $y }
            }
        }
        if {![llength $xs]} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "ECO: [llength $unplaced] new cells have no placed neighbour"
}

# Only new cells move: the start cells stay locked through legalization and repair
proc lock_start_cells {status} {
    global start_places
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 4] eq "PLACED"} {
            $inst setPlacementStatus $status
        }
    }
}
lock_start_cells LOCKED

# A new load on a net that a buffer tree spreads (a reset, a select) takes the tree's nearest net rather than
# the root, which may lie far away
proc buffer_tree_nets {net} {
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
            dict set seen [$output getName] 1
            lappend nets $output
        }
    }
    return $nets
}
set tapped 0
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {![dict exists $start_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        set best $net
        set best_distance ""
        foreach candidate [buffer_tree_nets $net] {
            set driver [$candidate getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr tapped
        }
    }
}
puts "ECO: $tapped new loads moved onto a nearer net of their buffer tree"

# Clock: each new register hangs on the nearest leaf of its domain with room, a leaf being a buffer whose net
# clocks scan flops directly. The tree filled most leaves to their 30 sinks, which was set for clock power,
# while their pin slew is half the limit, so a leaf here may take up to the tree builder's fanout bound. A
# register farther from its leaf's buffer than the tree stage lets a sink be moves towards it, to that reach,
# since a long branch slows the leaf's clock edge at the register.
set leaves {link {} host {}}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set flop ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { set flop [$iterm getInst] }
    }
    if {$flop eq "" || [lsearch $new_insts $flop] >= 0} continue
    dict lappend leaves [scan_domain $flop] $net
}
foreach entry $new_flops {
    lassign $entry inst domain
    lassign [$inst getLocation] x y
    set best ""
    foreach net [dict get $leaves $domain] {
        if {[llength [$net getITerms]] - 1 >= $clock_leaf_fanout} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "ECO: no $domain leaf with room for [$inst getName]" }
    [$inst findITerm CLK] connect $best
    set reach [expr {round($clock_leaf_reach * [$block getDbUnitsPerMicron])}]
    if {$best_distance > $reach} {
        lassign [[[$best getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set share [expr {double($reach) / $best_distance}]
        $inst setLocation [expr {round($leaf_x + ($x - $leaf_x) * $share)}] [expr {round($leaf_y + ($y - $leaf_y) * $share)}]
    }
    puts "ECO clock: [$inst getName] on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um"
}
detailed_placement

# Scan: each new register goes into a chain of its domain right after the nearest scan flop that no
# synchronizer's first stage is, and shares that flop's scan enable net
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $eco_flop_names [$inst getName]]} continue
    if {[regexp {\.stage1_q} [$inst getName]]} continue
    set successors [lmap load [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} { set load } else { continue }
    }]
    if {![llength $successors]} continue
    lappend scan_flops [list $inst [scan_domain $inst] {*}[$inst getLocation]]
}
foreach entry $new_flops {
    lassign $entry inst domain
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $scan_flops {
        lassign $candidate other other_domain other_x other_y
        if {$other_domain ne $domain} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "ECO: no chain of $domain for [$inst getName]" }
    set next ""
    foreach load [[[$best findITerm QN] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} { set next $load }
    }
    if {$next eq ""} { error "ECO: [$best getName] has no successor on its chain" }
    [$inst findITerm SI] connect [[$best findITerm QN] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    puts "ECO scan: [$inst getName] after [$best getName]"
}

# Nets whose pins changed: the patch's own and the start nets that gained or lost a pin
proc changed_nets {} {
    global start_nets
    set block [ord::get_db_block]
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        if {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne $pins} {
            lappend changed $net
        }
    }
    return $changed
}

# Repairs on the patch's nets alone: every other net and every start cell is held
proc hold_start_design {} {
    global start_places
    set block [ord::get_db_block]
    set patch [changed_nets]
    set open {}
    foreach net $patch { dict set open [$net getName] 1 }
    foreach net [$block getNets] {
        $net setDoNotTouch [expr {![dict exists $open [$net getName]] || [$net getSigType] eq "CLOCK"}]
    }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [dict exists $start_places [$inst getName]]
    }
    return $patch
}

# The start DEF carries no global routes, so every net is routed globally once; the repairs then route their
# own changes incrementally
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/eco_congestion.rpt
global_route -start_incremental
estimate_parasitics -placement
set patch_nets [hold_start_design]

# The crossing constraints find their registers by name when they are read, so they are read again with the
# new synchronizers in place
read_modes
puts "ECO: [llength $patch_nets] nets changed before repair"
report_scenes $report_dir/eco_placed_scenes.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/eco_placed_worst.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_dir/eco_placed_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/eco_placed_worst.rpt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
    write_db $eco_dir/eco_placed.odb
    exit
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $functional_eco_hold_margin
set_dont_use $hold_cells
detailed_placement
report_scenes $report_dir/eco_repaired_scenes.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/eco_repaired_worst.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_dir/eco_repaired_worst.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/eco_repaired_worst.rpt
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Wires of every changed net, and of every net on a cell that moved, are routed again
set reroute [changed_nets]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    if {[lrange [dict get $start_places $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend reroute [$iterm getNet] }
    }
}
set reroute [lsort -unique $reroute]
reroute_nets $reroute
estimate_parasitics -global_routing
report_scenes $report_dir/eco_global_route_scenes.rpt
write_db $eco_dir/eco_global_route.odb
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
lock_start_cells PLACED
write_db $eco_dir/eco_routed.odb

# Fill: the start's fill where no new cell now stands, then the gaps
set taken {}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach entry $start_fill {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} { set free 0; break }
        }
    }
    if {!$free} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILL_ $filler_cells
global_connect
puts "ECO fill: $restored start fill cells kept, [llength $dropped] under new cells"

# The patch for the records: cells added, start cells swept or moved, fill dropped, nets routed again
set handle [open $report_dir/eco_changes.rpt w]
set added 0
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $start_places $name]} {
        incr added
        puts $handle "added $name [[$inst getMaster] getName]"
    } elseif {[lrange [dict get $start_places $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend moved $name
        puts $handle "changed $name"
    }
}
foreach name $eco_swept { puts $handle "swept $name" }
foreach name $dropped { puts $handle "fill_dropped $name" }
close $handle
puts "ECO changes: $added cells added, [llength $eco_swept] swept, [llength $moved] start cells moved or resized,\
      [llength $dropped] fill cells dropped, [llength $reroute] nets routed again"

check_placement -verbose
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -dont_require_terminals -error_file $report_dir/eco_power_grid_$net_name.rpt
}

# The final files, as the finishing stage writes them
write_final_files $eco_dir
