# Gate-level netlist of a layout (DEF), for the equivalence check and the gate-level simulations

source flow/settings.tcl
source scripts/read_layout.tcl
read_layout $::env(LAYOUT_DEF)

# Taps, fill and decap carry no signal and have no function in Liberty, so they are dropped from this copy
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    set pin_types [lmap mterm [[$inst getMaster] getMTerms] { $mterm getSigType }]
    set signal_pins [lsearch -all -inline -not -regexp $pin_types {POWER|GROUND}]
    if {[llength $signal_pins] == 0} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "Cells without signal pins left out: $dropped"

write_verilog $::env(NETLIST)
