# Hand-off views: the abstract, one timing model a session, or the netlist with supply pins (VIEW)

# A model written with both corners loaded takes the slow clock-to-output for the fast one and hides hold misses
# at the chip level, so each corner has its own session. The committed views get their generated-file line here.

source flow/settings.tcl
set view $::env(VIEW)
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

switch -- $view {
    abstract { set libraries {} }
    netlist_pg { set libraries {} }
    slow { set libraries $liberty_files }
    fast { set libraries $fast_liberty_files }
    default { error "VIEW is abstract, netlist_pg, slow or fast, not $view" }
}
foreach file $libraries {
    read_liberty $file
}
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# Writes a file with the generated-file line first, then the tool's own text. The writer's own line naming
# itself is left out, so that the committed views name no tool.
proc write_with_header {path header body} {
    set handle [open $path.tmp w]
    fconfigure $handle -translation lf
    puts $handle $header
    regsub -all -line {^(#|/\*) generated-by: [^\n]*\n} $body {} body
    puts -nonewline $handle $body
    close $handle
    file rename -force $path.tmp $path
}

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# Abstract. The tool's -bloat_occupied_layers covers every used layer with one rectangle over the whole die. The
# PLL keep-out square at the northwest corner (flow/floorplan.tcl) is then cut out of each of them, and inside it
# each layer is obstructed only by what the block has there: power straps and their vias, signal wires and their
# vias, and pins, each clipped to the square. Cut layers, which the tool leaves unobstructed, get their via cuts
# inside the square and nothing outside it.

# The keep-out square in database units, checked against the hard placement blockage that the floorplan made
proc keepout_square {} {
    global block keepout_fraction
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_height_um [expr {double([$die yMax] - [$die yMin]) / $dbu}]
    set side [expr {round($keepout_fraction * $die_height_um * $dbu)}]
    set square [list [$die xMin] [expr {[$die yMax] - $side}] [expr {[$die xMin] + $side}] [$die yMax]]
    set found 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $square} {
            set found 1
        }
    }
    if {!$found} {
        error "no hard placement blockage at the keep-out square $square: the floorplan and the abstract disagree"
    }
    return $square
}

# A rectangle clipped to the square, or empty where they share no area
proc clip {x0 y0 x1 y1} {
    global square
    lassign $square kx0 ky0 kx1 ky1
    set x0 [expr {max($x0, $kx0)}]
    set y0 [expr {max($y0, $ky0)}]
    set x1 [expr {min($x1, $kx1)}]
    set y1 [expr {min($y1, $ky1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        return {}
    }
    return [list $x0 $y0 $x1 $y1]
}

# Records a shape of one kind on one layer, clipped to the square
proc add_shape {layer kind x0 y0 x1 y1} {
    global shapes
    set rect [clip $x0 $y0 $x1 $y1]
    if {$rect ne ""} {
        dict lappend shapes $layer $kind $rect
    }
}

# The boxes of a via placed at x y, on its metal and cut layers
proc add_via {via x y kind} {
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        set what [expr {[[$box getTechLayer] getType] eq "CUT" ? "$kind cuts" : "$kind vias"}]
        add_shape $layer $what [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

proc overlaps_square {x0 y0 x1 y1} {
    expr {[clip $x0 $y0 $x1 $y1] ne ""}
}

# Everything of the block that lies in the square: layer -> list of kind and rectangle
proc keepout_shapes {} {
    global block shapes
    set shapes [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[overlaps_square [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            error "instance [$inst getName] lies in the keep-out square; the abstract does not model cells there"
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        add_shape [[$box getTechLayer] getName] "routing blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        add_shape [[$fill getTechLayer] getName] fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_shape [[$box getTechLayer] getName] "pin [$bterm getName]" \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set kind [expr {[$net getSigType] in {POWER GROUND} ? "[$net getName]" : "signal"}]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![overlaps_square [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getTechVia]
                    }
                    lassign [$sbox getViaXY] x y
                    add_via $via $x $y "$kind strap"
                } else {
                    add_shape [[$sbox getTechLayer] getName] "$kind straps" \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![overlaps_square [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                add_via $via $x $y "$kind wire"
            } else {
                add_shape [[$shape getTechLayer] getName] "$kind wires" \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    return $shapes
}

# Area covered by a list of rectangles, overlaps counted once, in square database units
proc union_area {rects} {
    set xs {}
    foreach rect $rects {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0
        set top ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$top eq "" || $y0 > $top} {
                set covered [expr {$covered + $y1 - $y0}]
                set top $y1
            } elseif {$y1 > $top} {
                set covered [expr {$covered + $y1 - $top}]
                set top $y1
            }
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

# Microns as the tool writes them: three decimals at most, no trailing zeros
proc lef_um {value} {
    set text [format %.3f [expr {$value / 1000.0}]]
    set text [string trimright [string trimright $text 0] .]
    return [expr {$text eq "-0" ? "0" : $text}]
}

proc lef_rect {rect} {
    return "     RECT  [join [lmap value $rect {lef_um $value}] { }] ;"
}

# Rewrites the OBS section of the tool's abstract: each layer's die rectangle becomes the die less the square,
# and the layer's shapes in the square follow it
proc cut_keepout {lef shapes} {
    global block square
    set die [$block getDieArea]
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    lassign $square kx0 ky0 kx1 ky1
    set outside [list [list $kx1 [$die yMin] [$die xMax] [$die yMax]] [list [$die xMin] [$die yMin] $kx1 $ky0]]
    set die_line [lef_rect $die_rect]

    set lines [split $lef \n]
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} {
        error "the abstract has no OBS section"
    }
    set end [lsearch -exact -start $start $lines "  END"]
    set obs_layers {}
    for {set i [expr {$start + 1}]} {$i < $end} {incr i 2} {
        if {![regexp {^    LAYER (\S+) ;$} [lindex $lines $i] -> layer] || [lindex $lines $i+1] ne $die_line} {
            error "unexpected OBS lines in the abstract: [lindex $lines $i] / [lindex $lines $i+1]"
        }
        lappend obs_layers $layer
    }

    # Layers in the technology's order, from the tool's list and those with shapes in the square
    set section [list "  OBS"]
    set layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        if {$name in $obs_layers || [dict exists $shapes $name]} {
            lappend layers $name
        }
    }
    foreach layer $obs_layers {
        if {$layer ni $layers} {
            error "the abstract obstructs $layer, which the technology does not have"
        }
    }
    foreach layer $layers {
        lappend section "    LAYER $layer ;"
        if {$layer in $obs_layers} {
            foreach rect $outside {
                lappend section [lef_rect $rect]
            }
        }
        if {[dict exists $shapes $layer]} {
            set rects {}
            foreach {kind rect} [dict get $shapes $layer] {
                lappend rects $rect
            }
            foreach rect [lsort -unique $rects] {
                lappend section [lef_rect $rect]
            }
        }
    }
    return [join [concat [lrange $lines 0 $start-1] $section [lrange $lines $end end]] \n]
}

# The table of what crosses the square, per layer and kind: shapes and area in um2 inside the square
proc keepout_report {path shapes} {
    global square
    lassign $square kx0 ky0 kx1 ky1
    set handle [open $path w]
    puts $handle [format "# Keep-out square %s %s to %s %s um: what the block has in it, clipped to the square" \
                      [lef_um $kx0] [lef_um $ky0] [lef_um $kx1] [lef_um $ky1]]
    puts $handle [format "%-6s %-24s %7s %10s" layer what shapes area_um2]
    foreach layer [[ord::get_db_tech] getLayers] {
        set name [$layer getName]
        if {[$layer getType] ni {ROUTING CUT} || $name in {V0 Pad}} continue
        if {![dict exists $shapes $name]} {
            puts $handle [format "%-6s %-24s %7d %10.3f" $name empty 0 0]
            continue
        }
        set kinds [dict create]
        foreach {kind rect} [dict get $shapes $name] {
            dict lappend kinds $kind $rect
        }
        set all {}
        foreach kind [lsort [dict keys $kinds]] {
            set rects [lsort -unique [dict get $kinds $kind]]
            lappend all {*}$rects
            set area [expr {[union_area $rects] / 1e6}]
            puts $handle [format "%-6s %-24s %7d %10.3f" $name $kind [llength $rects] $area]
        }
        set all [lsort -unique $all]
        set area [expr {[union_area $all] / 1e6}]
        puts $handle [format "%-6s %-24s %7d %10.3f" $name "all (union)" [llength $all] $area]
    }
    close $handle
}

set header_lef "# Generated file: written by flow/views.tcl (make views, target build/flow/handoff/$top.lef)\
from the final database 6_final.odb. Do not edit."

if {$view eq "abstract"} {
    set square [keepout_square]
    set raw $handoff_dir/$top.lef.raw
    write_abstract_lef -bloat_occupied_layers $raw
    set shapes [keepout_shapes]
    set lef [cut_keepout [read_text $raw] $shapes]
    keepout_report $report_dir/6_abstract_keepout.rpt $shapes
    file delete $raw
    write_with_header $handoff_dir/$top.lef $header_lef $lef
} elseif {$view eq "netlist_pg"} {
    # The same cells as the netlist of the final stage (6_final.v), with their supply pins. The supplies have no
    # block pins in the database (they are fed at the bumps); the abstract has VDD and VSS pins, so the netlist
    # gets the same two ports, made here for this session only.
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            error "no supply net $net_name in the final database"
        }
        if {[$block findBTerm $net_name] eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
            $bterm setIoType INOUT
            $bterm setSigType [$net getSigType]
        }
    }
    write_verilog -include_pwr_gnd -remove_cells [concat $filler_cells $tap_cell] $handoff_dir/${top}_pg.v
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
    set raw $handoff_dir/${top}_$view.lib.raw
    write_timing_model -library_name ${top}_$view $raw
    set header "/* Generated file: written by flow/views.tcl (make views, target build/flow/handoff/${top}_$view.lib)\
from the final database 6_final.odb and 6_final_$view.spef. Do not edit. */"
    set model [read_text $raw]
    file delete $raw
    write_with_header $handoff_dir/${top}_$view.lib $header $model
}
