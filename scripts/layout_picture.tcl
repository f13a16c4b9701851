# Picture of the final layout: cells, macros and the clock nets, without signal wires, fill and the power mesh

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
save_image -width 640 {*}$options $::env(PICTURE)
