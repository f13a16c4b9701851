# Pins: release 1.2's shapes, the abstract that the chip was planned with (flow/pin_shapes.txt, make pin-shapes).
# Release 1.2 placed the PHY pins west below the keep-out, the host pins east, the register port on the north
# edge of the host half and scan south, with each fast clock in the middle of its domain's edge.

set tech [ord::get_db_tech]
set placed_pins 0
set handle [open flow/pin_shapes.txt]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of flow/pin_shapes.txt is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr placed_pins
}
close $handle
if {$placed_pins != [llength [$block getBTerms]]} {
    error "flow/pin_shapes.txt places $placed_pins pins, the netlist has [llength [$block getBTerms]] ports"
}
