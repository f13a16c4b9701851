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

# Bumps on a 40 um grid above the block, columns alternating VSS and VDD, none over the keep-out. Each bump
# is a 16 um pad that feeds every M9 strap of its net beneath it at three points along the strap.
set bump_pitch 40.0
set pad_half 8.0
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
set sources {}
set bump_count 0
foreach net_name {VSS VDD} first_column {0 1} {
    set points {}
    for {set column $first_column} {($column + 0.5) * $bump_pitch < $die_width} {incr column 2} {
        set bump_x [expr {($column + 0.5) * $bump_pitch}]
        for {set bump_y [expr {$bump_pitch / 2}]} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
            if {$bump_x < $keepout_side + $pad_half && $bump_y > $keepout_bottom - $pad_half} continue
            set fed 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap x bottom top
                if {abs($x - $bump_x) > $pad_half} continue
                foreach offset {-6.0 0.0 6.0} {
                    set y [expr {$bump_y + $offset}]
                    if {$y < $bottom || $y > $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    set fed 1
                }
            }
            incr bump_count $fed
        }
    }
    if {![llength $points]} {
        error "no bump lands on a $net_name strap"
    }
    lappend sources "sources.$net_name = \[[join $points {, }]\]"
}
set handle [open $flow_dir/power_sources.toml w]
puts $handle "# Bump feed points for sign-off, written by flow/pdn.tcl from the floorplan (make power-sources)"
puts $handle "\[power\]"
puts $handle [join $sources \n]
close $handle
puts "Power grid: $bump_count bumps written to $flow_dir/power_sources.toml"
