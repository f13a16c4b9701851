# Power grid: rails on M1 and M2, straps on M5, M6 and M7, and a coarse M8 and M9 mesh fed from bumps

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

# Coarse mesh. VDD and VSS alternate every 20 um on M8 and every 40 um on M9, where the bumps sit.
set bump_pitch 40.0
set mesh_width 1.6
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
    -pitch $bump_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$bump_pitch - $mesh_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_pitch / 2 - $mesh_width / 2}]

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

# Bumps at 40 um on the M9 straps, each fed at three points along the strap under its pad, outside the keep-out
set strap_centres {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend strap_centres $net_name [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
        }
    }
}
set sources {}
set bump_count 0
foreach net_name {VDD VSS} {
    set points {}
    foreach x [lsort -real -unique [dict get $strap_centres $net_name]] {
        for {set y [expr {$bump_pitch / 2}]} {$y < $die_height - 8.0} {set y [expr {$y + $bump_pitch}]} {
            if {$x < $keepout_side + 8.0 && $y > $keepout_bottom - 8.0} continue
            incr bump_count
            foreach offset {-6.0 0.0 6.0} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
            }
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
