# Power grid: rails on M1 and M2, straps on M5, M6 and M7, and an M8 and M9 mesh fed from bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Mesh. M8 and M9 carry power alone, so both are covered with straps as wide as the deck allows less a margin,
# VDD and VSS alternating. The first static IR run had VDD and VSS every 20 um on M8 and every 40 um on M9, and
# VSS dropped 12% at the slow corner, most of it along the M8 straps between the M9 straps.
set mesh_width 1.6
set mesh_spacing 1.2
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 straps stand 34 nm apart where the deck wants 45 (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Without this pitch the M8-M9 via arrays break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply pins are joined to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Bumps: a 40 um checkerboard centred on the die, with as many columns and rows as fit with every pad inside the
# outline, and none over the keep-out. VSS takes the southwest site, so the site lost to the keep-out is a VSS
# one and VDD keeps the extra bump. Each bump is a 16 um pad that feeds every M9 strap of its net within 8 um of
# its centre, at its centre row and 6 um above and below.
set bump_pitch 40.0
set pad_half 8.0
set bump_columns [expr {int(($die_width - 2 * $pad_half) / $bump_pitch) + 1}]
set bump_rows [expr {int(($die_height - 2 * $pad_half) / $bump_pitch) + 1}]
set bump_left [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_bottom [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
puts [format "Power grid: %d x %d bump sites, first centre at (%.3f, %.3f)" \
          $bump_columns $bump_rows $bump_left $bump_bottom]

# M9 straps of each net
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \
                                               [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
}

# Feed points under each bump
set sources {}
set feeds {VDD {} VSS {}}
set bump_count 0
foreach net_name {VSS VDD} parity {0 1} {
    set net_bumps 0
    for {set column 0} {$column < $bump_columns} {incr column} {
        set bump_x [expr {$bump_left + $column * $bump_pitch}]
        for {set row [expr {($column + $parity) % 2}]} {$row < $bump_rows} {incr row 2} {
            set bump_y [expr {$bump_bottom + $row * $bump_pitch}]
            if {$bump_x < $keepout_side + $pad_half && $bump_y > $keepout_bottom - $pad_half} continue
            set fed 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap x bottom top
                if {abs($x - $bump_x) > $pad_half} continue
                foreach offset {-6.0 0.0 6.0} {
                    set y [expr {$bump_y + $offset}]
                    if {$y < $bottom || $y > $top} continue
                    dict lappend feeds $net_name [list $x $y]
                    set fed 1
                }
            }
            incr net_bumps $fed
        }
    }
    set points [dict get $feeds $net_name]
    if {![llength $points]} {
        error "no bump lands on a $net_name strap"
    }
    incr bump_count $net_bumps
    puts "Power grid: $net_name $net_bumps bumps, [llength $points] feed points"
    lappend sources "sources.$net_name = \[[join [lmap point $points {format {["M9", %.3f, %.3f]} {*}$point}] {, }]\]"
}
set handle [open $flow_dir/power_sources.toml w]
puts $handle "# Bump feed points for sign-off, written by flow/pdn.tcl from the floorplan (make power-sources)"
puts $handle "\[power\]"
puts $handle [join $sources \n]
close $handle
puts "Power grid: $bump_count bumps written to $flow_dir/power_sources.toml"

# Greatest distance from a row to a feed point. Along a row edge the squared distance to the nearest point is the
# lower envelope of one parabola per strap, all of the same curvature, so it peaks only at an end of the edge or
# where two parabolas of the envelope meet. Those places are found as in a convex hull of lines.
proc farthest_from_feeds {edges points} {
    set worst {-1.0 0.0 0.0}
    dict for {y spans} $edges {
        set nearest {}
        foreach point $points {
            lassign $point x point_y
            set square [expr {($y - $point_y) ** 2}]
            if {![dict exists $nearest $x] || $square < [dict get $nearest $x]} {
                dict set nearest $x $square
            }
        }
        set hull {}
        set breaks {}
        foreach x [lsort -real [dict keys $nearest]] {
            set line [list [expr {-2.0 * $x}] [expr {$x * $x + [dict get $nearest $x]}]]
            while {[llength $hull]} {
                lassign [lindex $hull end] slope intercept
                set meet [expr {([lindex $line 1] - $intercept) / ($slope - [lindex $line 0])}]
                if {![llength $breaks] || $meet > [lindex $breaks end]} break
                set hull [lrange $hull 0 end-1]
                set breaks [lrange $breaks 0 end-1]
            }
            if {[llength $hull]} {
                lappend breaks $meet
            }
            lappend hull $line
        }
        foreach span $spans {
            lassign $span left right
            set candidates [list $left $right]
            foreach x $breaks {
                if {$x > $left && $x < $right} {
                    lappend candidates $x
                }
            }
            foreach x $candidates {
                set square Inf
                foreach line $hull {
                    lassign $line slope intercept
                    set square [expr {min($square, $x * $x + $slope * $x + $intercept)}]
                }
                if {$square > [lindex $worst 0]} {
                    set worst [list $square $x $y]
                }
            }
        }
    }
    lassign $worst square x y
    list [expr {sqrt($square)}] $x $y
}

set row_edges {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
        dict lappend row_edges [microns $edge] [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}
foreach net_name {VDD VSS} {
    lassign [farthest_from_feeds $row_edges [dict get $feeds $net_name]] distance x y
    puts [format "Power grid: greatest distance from a row to a %s feed %.1f um at (%.1f, %.1f)" $net_name $distance $x $y]
}
