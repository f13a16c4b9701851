# Reads a layout for the project's own scripts: a database as it is, else the LEFs and then a netlist or a DEF.
# The caller sources flow/settings.tcl first, and reads its Liberty first if it times the layout.
proc read_layout {path} {
    global lef_files top
    if {[string match *.odb $path]} {
        read_db $path
        return
    }
    foreach file $lef_files {
        read_lef $file
    }
    if {[string match *.v $path]} {
        read_verilog $path
        link_design $top
    } else {
        read_def $path
    }
}
