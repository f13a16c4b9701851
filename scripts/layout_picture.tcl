# Picture of the final layout: cells, macros, the clock nets and the spare cell groups, without signal wires, fill and
# the power mesh

source flow/settings.tcl
source scripts/read_layout.tcl
read_layout $flow_dir/6_final.def

set options {}
foreach {control value} {
    Nets/Signal false Nets/Power false Nets/Ground false Nets/Clock true
    {Instances/Physical/Fill cell} false {Instances/Physical/Endcap} false
    Misc/Instances/Names false
} {
    lappend options -display_option [list $control $value]
}

# The spare cell groups in yellow. Highlighting needs the GUI, so the picture is taken in a GUI session that shows
# no window and closes after it.
gui::show [list apply {{options picture} {
    select -type Inst -name spare_* -highlight 1
    save_image -width 640 {*}$options $picture
}} $options $::env(PICTURE)] false
