# Holds a placed layout (DEF) and the flow's settings to the floorplan and scan targets.
# Run in openroad from the project root with PLACED_DEF and SYNTH_NETLIST set. Exits 1 on any failure.

source scripts/check_lines.tcl

source flow/settings.tcl
set placed_def $::env(PLACED_DEF)
set synth_netlist $::env(SYNTH_NETLIST)
foreach file [list $placed_def $synth_netlist] {
    if {![file readable $file]} {
        puts "FAIL cannot read $file"
        exit 1
    }
}

# Targets of the specification, as the flow must carry them
check {$core_utilization == 0.52} "starting utilization setting is 52% ($core_utilization)"
check {abs($die_width / $die_height - 1.2) <= 0.012} [format "outline setting %.3f x %.3f um is 1.2:1" $die_width $die_height]
check {$keepout_fraction == 0.2} "keep-out setting is one fifth of the height ($keepout_fraction)"
check {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"} \
    "signal and clock routing end at M7 ($signal_layers, $clock_layers)"
check {$pin_layers_vertical_edges eq {M4 M6} && $pin_layers_horizontal_edges eq {M5 M7}} \
    "pin layers M4 and M6 west and east, M5 and M7 north and south"
check {$scan_chain_count == 16} "16 scan chains ($scan_chain_count)"

foreach file $lef_files {
    read_lef $file
}
set db [ord::get_db]
proc microns {value} { ord::dbu_to_microns $value }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# Synthesized cell area, counted from the netlist's instances and the kit's cell sizes
set handle [open $synth_netlist r]
set netlist [read $handle]
close $handle
set cell_area 0.0
set macro_area 0.0
foreach {match master_name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $netlist] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

read_def $placed_def
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Outline and starting utilization
set aspect [expr {$die_width / $die_height}]
check {abs($aspect - 1.2) <= 0.012} [format "outline %.2f x %.2f um is 1.2:1 (%.3f)" $die_width $die_height $aspect]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check {abs($utilization - 0.52) <= 0.01} \
    [format "starting utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
         [expr {100 * $utilization}] $cell_area $macro_area $core_area]

# Keep-out: no cell, macro or pin in the northwest square
set side [expr {$die_height / 5.0}]
set keepout_bottom [expr {$die_height - $side}]
proc in_keepout {box} {
    global side keepout_bottom
    expr {[microns [$box xMin]] < $side && [microns [$box yMax]] > $keepout_bottom}
}
set intruders {}
foreach inst [$block getInsts] {
    if {[in_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[in_keepout [$bpin getBBox]]} { lappend intruders [$bterm getName] }
    }
}
check {![llength $intruders]} [format "keep-out %.1f um square is empty%s" $side \
                                   [expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}]]

# Pins: edge and layer by interface
proc pin_edge {box} {
    global die_width die_height
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {$x0 <= 0.001} { return west }
    if {$x1 >= $die_width - 0.001} { return east }
    if {$y0 <= 0.001} { return south }
    if {$y1 >= $die_height - 0.001} { return north }
    return inside
}
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        phy_* - clk_link - rst_link_n { set edge west; set layers $pin_layers_vertical_edges }
        host_* - clk_host - rst_host_n { set edge east; set layers $pin_layers_vertical_edges }
        reg_* { set edge north; set layers $pin_layers_horizontal_edges }
        scan_* - clk_scan { set edge south; set layers $pin_layers_horizontal_edges }
        default { set edge none; set layers {} }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    incr pin_count
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set found [pin_edge $box]
            if {$found ne $edge || $layer ni $layers} {
                lappend misplaced "$name $found $layer"
            } elseif {$edge eq "north" && [microns [$box xMin]] < $die_width / 2.0} {
                lappend misplaced "$name north of the link half"
            }
        }
    }
}
check {![llength $misplaced]} "$pin_count pins on their edges and layers[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"

# Macros: all 24, orientation R0 or MY
set macros {}
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { lappend turned "[$inst getName] [$inst getOrient]" }
    if {![$inst isPlaced]} { lappend turned "[$inst getName] unplaced" }
}
check {[llength $macros] == 24} "24 macros ([llength $macros])"
check {![llength $turned]} "macros in R0 or MY[expr {[llength $turned] ? ": [lrange $turned 0 4]" : ""}]"

# Signal routing, where there is any, stays on M1 to M7
set handle [open $placed_def r]
set def_text [read $handle]
close $handle
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
set high_wires 0
if {$nets_start >= 0} {
    set high_wires [regexp -all {(ROUTED|NEW|FIXED|COVER) M(8|9)\M} [string range $def_text $nets_start $nets_end]]
}
check {$high_wires == 0} "no signal wire above M7 ($high_wires found)"

# Scan chains, once stitched: 16, each in one domain, none ending on a synchronizer's first stage, scan_out
# gated by scan_en
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc source_ports {net {depth 0}} {
    global port_memo
    set key [$net getName]
    if {[info exists port_memo($key)]} { return $port_memo($key) }
    set port_memo($key) {}
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    set driver [driver_of $net]
    if {$driver ne "" && $depth < 40} {
        set inst [$driver getInst]
        if {![regexp {^(S?DF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[source_ports [$iterm getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    set port_memo($key) [lsort -unique $found]
}
# The net and the nets of the same polarity behind the buffers and inverters that repair may have put on it,
# such as an inverter, a buffer and a second inverter
proc fanout_nets {net {inverted 0}} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master kind]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend nets {*}[fanout_nets $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    }
    return $nets
}
proc loads_on {nets pin pattern} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $pin && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
                lappend found [$iterm getInst]
            }
        }
    }
    return $found
}

set scan_flops 0
set stitched_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched_flops }
}
set chains {}
set chain_faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set nets [fanout_nets [$bterm getNet]]
    set flops {}
    set domains {}
    while {[llength [set next [loads_on $nets SI {^SDF}]]] == 1} {
        set flop [lindex $next 0]
        lappend flops $flop
        set ports [source_ports [[$flop findITerm CLK] getNet]]
        if {"clk_link" in $ports} { lappend domains link }
        if {"clk_host" in $ports} { lappend domains host }
        set nets [fanout_nets [[$flop findITerm QN] getNet]]
        if {[llength $flops] > $scan_flops} break
    }
    if {[llength $next] > 1} {
        lappend chain_faults "chain $bit forks after [llength $flops] flops"
    }
    if {![llength $flops]} continue
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
        lappend chain_faults "chain $bit mixes or lacks domains ($domains)"
    }
    if {[regexp {\.stage1_q(\$|$)} [[lindex $flops end] getName]]} {
        lappend chain_faults "chain $bit ends on [[lindex $flops end] getName]"
    }
    set gated 0
    foreach gate [loads_on $nets A {^AND}] {
        set ends [lmap net [fanout_nets [[$gate findITerm Y] getNet]] { lmap port [$net getBTerms] { $port getName } }]
        if {"scan_out\[$bit\]" in [join $ends] && "scan_en" in [source_ports [[$gate findITerm B] getNet]]} {
            set gated 1
        }
    }
    if {!$gated} {
        lappend chain_faults "chain $bit does not reach scan_out\[$bit\] through a gate on scan_en"
    }
    lappend chains $bit [llength $flops] $domains
}
if {$stitched_flops} {
    set on_chains 0
    foreach {bit length domain} $chains { incr on_chains $length }
    check {[llength $chains] / 3 == 16} "16 chains stitched ([expr {[llength $chains] / 3}])"
    check {$on_chains == $scan_flops} "every scan flop on a chain ($on_chains of $scan_flops)"
    check {![llength $chain_faults]} "chains in one domain, gated, none ending on a first stage[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
    puts "Chains (scan_in bit, flops, domain): $chains"
} else {
    puts "NOTE scan chains not stitched yet"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
