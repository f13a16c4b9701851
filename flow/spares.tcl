# Spare cells for metal-only changes: groups of every kind in spare_kinds, placed after global placement

namespace eval spares {
    variable row_height
    variable step
    variable row_ys
    variable segments
    variable blocked
    variable layout
    variable group_width
    variable group_rows
}

# Lower-left corner of a free place for a group near a point, on the site grid, or nothing. The place must lie in
# each of the group's rows without touching a tap, a fixed or firm cell, a macro's halo or another group.
# Candidates are tried nearest first, up to radius from the point to the group's centre.
proc spares::find_place {x y radius} {
    variable row_height
    variable row_ys
    variable group_width
    variable group_rows
    variable step
    set candidates {}
    foreach row_y $row_ys {
        set dy [expr {$row_y + $group_rows * $row_height / 2 - $y}]
        if {abs($dy) > $radius} continue
        for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $radius} {
                lappend candidates [list $distance [expr {$x + $dx - $group_width / 2}] $row_y]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance left row_y
        set left [fits $left $row_y]
        if {$left ne ""} {
            return [list $left $row_y]
        }
    }
    return {}
}

# The group's left edge snapped to the sites of the row at row_y, if each of its rows has room there
proc spares::fits {left row_y} {
    variable row_height
    variable segments
    variable blocked
    variable group_width
    variable group_rows
    for {set y $row_y} {$y < $row_y + $group_rows * $row_height} {incr y $row_height} {
        if {![dict exists $segments $y]} {
            return ""
        }
        set inside ""
        foreach segment [dict get $segments $y] {
            lassign $segment x0 x1 orient site
            set snapped [expr {$y == $row_y ? $x0 + (($left - $x0 + $site - 1) / $site) * $site : $left}]
            if {$snapped >= $x0 && $snapped + $group_width <= $x1 && ($snapped - $x0) % $site == 0} {
                set inside $snapped
                break
            }
        }
        if {$inside eq ""} {
            return ""
        }
        set left $inside
        if {![dict exists $blocked $y]} continue
        foreach span [dict get $blocked $y] {
            lassign $span x0 x1
            if {$x0 < $left + $group_width && $left < $x1} {
                return ""
            }
        }
    }
    return $left
}

# Marks a box as taken in every row that it covers
proc spares::block_span {x0 y0 x1 y1} {
    variable row_height
    variable row_ys
    variable blocked
    foreach y $row_ys {
        if {$y + $row_height > $y0 && $y < $y1} {
            dict lappend blocked $y [list $x0 $x1]
        }
    }
}

# A group at left, row_y as {centre_x centre_y radius cell_x cell_y ...}, with the centres of its cells
proc spares::group {left row_y} {
    variable row_height
    variable layout
    variable group_width
    variable group_rows
    set centre_x [expr {$left + $group_width / 2.0}]
    set centre_y [expr {$row_y + $group_rows * $row_height / 2.0}]
    set points {}
    set radius 0.0
    foreach {name master row offset} $layout {
        set x [expr {$left + $offset + [$master getWidth] / 2.0}]
        set y [expr {$row_y + ($row + 0.5) * $row_height}]
        lappend points $x $y
        set radius [expr {max($radius, hypot($x - $centre_x, $y - $centre_y))}]
    }
    return [list $centre_x $centre_y $radius {*}$points]
}

# Distance from a point to the farthest cell of the nearest group, or limit if every group is farther. A group
# is {centre_x centre_y radius cell_x cell_y ...}, and one whose centre lies beyond the best so far plus its
# radius is passed over.
proc spares::nearest {x y groups {limit Inf}} {
    set best $limit
    foreach group $groups {
        set points [lassign $group centre_x centre_y radius]
        if {hypot($centre_x - $x, $centre_y - $y) - $radius >= $best} continue
        set reach 0.0
        foreach {cell_x cell_y} $points {
            set reach [expr {max($reach, hypot($cell_x - $x, $cell_y - $y))}]
        }
        set best [expr {min($best, $reach)}]
    }
    return $best
}

proc insert_spare_cells {} {
    global spare_kinds spare_group_rows spare_pitch spare_reach macro_halo dont_use_cells
    namespace upvar spares row_height row_height row_ys row_ys segments segments blocked blocked \
        layout layout group_width group_width group_rows group_rows step step
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Group layout, each cell from the widest into the shortest row so far
    set cells {}
    foreach {kind master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare cell master $master_name is not in the libraries"
        }
        foreach pattern $dont_use_cells {
            if {[string match $pattern $master_name]} {
                error "spare cell master $master_name is dont_use ($pattern)"
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_$index $master [$master getWidth]]
        }
    }
    if {"tielo_0" ni [lmap cell $cells { lindex $cell 0 }]} {
        error "spare_kinds has no tielo, which ties the groups' inputs"
    }
    set group_rows $spare_group_rows
    set widths [lrepeat $group_rows 0]
    set layout {}
    foreach cell [lsort -integer -decreasing -index 2 $cells] {
        lassign $cell name master width
        set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lappend layout $name $master $row [lindex $widths $row]
        lset widths $row [expr {[lindex $widths $row] + $width}]
    }
    set group_width [tcl::mathfunc::max {*}$widths]

    # Rows, and what no group may touch: taps, fixed and firm cells, macros with their halo, hard blockages
    set segments {}
    set blocked {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [$box dy]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set row_ys [lsort -integer [dict keys $segments]]
    set step [expr {4 * [lindex [dict get $segments [lindex $row_ys 0]] 0 3]}]
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            spares::block_span [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        } elseif {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            spares::block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        spares::block_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # Grid points over the core, each with the nearest free place within half a pitch
    set core [$block getCoreArea]
    set pitch [expr {$spare_pitch * $dbu}]
    set columns [expr {max(1, int(ceil([$core dx] / $pitch)))}]
    set lines [expr {max(1, int(ceil([$core dy] / $pitch)))}]
    set places {}
    set groups {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
            set y [expr {round([$core yMin] + ($line + 0.5) * [$core dy] / $lines)}]
            set place [spares::find_place $x $y [expr {round($pitch / 2)}]]
            if {![llength $place]} continue
            lassign $place left row_y
            lappend places $place
            lappend groups [spares::group $left $row_y]
            spares::block_span $left $row_y [expr {$left + $group_width}] [expr {$row_y + $group_rows * $row_height}]
        }
    }
    set grid_groups [llength $groups]

    # A register still farther than spare_reach from every group gets one more group near it, the farthest first
    set registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lappend registers [list [$inst getName] $x $y [spares::nearest $x $y $groups]]
    }
    set reach [expr {$spare_reach * $dbu}]
    set search [expr {round($reach - hypot($group_width, $group_rows * $row_height) / 2)}]
    set unreached {}
    while {1} {
        set far {}
        foreach register $registers {
            if {[lindex $register 3] > $reach && [lindex $register 0] ni $unreached} {
                lappend far $register
            }
        }
        if {![llength $far]} break
        lassign [lindex [lsort -real -decreasing -index 3 $far] 0] name x y
        set place [spares::find_place [expr {round($x)}] [expr {round($y)}] $search]
        if {![llength $place]} {
            lappend unreached $name
            continue
        }
        lassign $place left row_y
        set group [spares::group $left $row_y]
        lappend places $place
        lappend groups $group
        spares::block_span $left $row_y [expr {$left + $group_width}] [expr {$row_y + $group_rows * $row_height}]
        set registers [lmap register $registers {
            lassign $register name x y nearest
            list $name $x $y [spares::nearest $x $y [list $group] $nearest]
        }]
    }
    if {[llength $unreached]} {
        puts "Spare cells: no free place within [format %.1f [expr {$search / $dbu}]] um of [llength $unreached]\
              registers, for example [lindex $unreached 0]"
    }

    # The cells, FIRM so that legalization moves the others around them: inputs on the group's tie-low net,
    # outputs open
    set digits [string length [expr {max(10, [llength $places]) - 1}]]
    set record {}
    set kept {}
    set number 0
    foreach place $places {
        lassign $place left row_y
        set prefix spare_g[format %0${digits}d $number]
        set tie [odb::dbNet_create $block ${prefix}_tie]
        lappend kept ${prefix}_tie
        foreach {name master row offset} $layout {
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            set y [expr {$row_y + $row * $row_height}]
            foreach segment [dict get $segments $y] {
                lassign $segment x0 x1 orient
                if {$left >= $x0 && $left < $x1} break
            }
            $inst setOrient $orient
            $inst setLocation [expr {$left + $offset}] $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {$name eq "tielo_0" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
            lappend record [$inst getName] [$master getName]
            if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
                lappend kept [$inst getName]
            }
        }
        incr number
    }

    # The flops stay free of dont_touch, which would stop the tree builder. The record lets every later stage
    # check the cells.
    set_dont_touch $kept
    set property [odb::dbStringProperty_find $block spare_cells]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block spare_cells $record
    } else {
        $property setValue $record
    }
    set worst [tcl::mathfunc::max {*}[lmap register $registers { lindex $register 3 }]]
    puts [format "Spare cells: %d in %d groups (%d on the grid, %d added), farthest register %.1f um from a group" \
              [expr {[llength $record] / 2}] [llength $places] $grid_groups [expr {[llength $places] - $grid_groups}] \
              [expr {$worst / $dbu}]]
}

# Every recorded spare cell is there with its master, its inputs on its group's tie-low net and its output open,
# and the gates, tie cells and tie nets are still dont_touch
proc check_spare_cells {} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block spare_cells]
    if {$property eq "NULL"} {
        error "spare cells: the database holds no record of them"
    }
    set faults {}
    set groups {}
    foreach {name master} [$property getValue] {
        regexp {^(spare_g[0-9]+)_} $name -> group
        dict set groups $group 1
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is [[$inst getMaster] getName], not $master"
        }
        if {![regexp {^(SDF|DFF|DHL|DLL)} $master] && ![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $net_name ne "${group}_tie"} {
                lappend faults "$name/$pin is on $net_name, not ${group}_tie"
            } elseif {[$iterm isOutputSignal] && [string match *_tielo_0 $name] && $net_name ne "${group}_tie"} {
                lappend faults "$name drives $net_name, not ${group}_tie"
            } elseif {[$iterm isOutputSignal] && ![string match *_tielo_0 $name] && $net ne "NULL"} {
                lappend faults "$name/$pin drives $net_name"
            }
        }
    }
    foreach group [dict keys $groups] {
        set net [$block findNet ${group}_tie]
        if {$net eq "NULL"} continue
        if {![$net isDoNotTouch]} {
            lappend faults "${group}_tie is not dont_touch"
        }
        foreach bterm [$net getBTerms] {
            lappend faults "${group}_tie reaches port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            if {![string match ${group}_* [[$iterm getInst] getName]]} {
                lappend faults "${group}_tie reaches [$iterm getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "spare cells: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
    }
    puts "Spare cells: all [expr {[llength [$property getValue]] / 2}] in [dict size $groups] groups present, tied and open"
}
