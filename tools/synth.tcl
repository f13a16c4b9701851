# Synthesis of risle_ll at the slow corner, for layout with scan flops swapped in afterwards

source flow/settings.tcl
set netlist $env(SYNTH_NETLIST)
set synth_reports $env(SYNTH_REPORTS)
file mkdir $synth_reports

set_thread_count $env(THREADS)

read_liberty {*}$liberty_files
read_lef -tech [lindex $lef_files 0]
read_lef -library {*}[lrange $lef_files 1 end]
flow_source $platform_dir/setRC.tcl

# Cells kept out of the netlist. The thin xp cells crowd the pins, FAx1 took over 200 ps at the slow corner as
# a three-input XOR in the CRC trees, SDF* come in only at the scan swap, and DFFHQx4 and DFFLQx4 have no scan
# twin with the same output. DFFASRHQNx1 stays allowed although no scan flop matches it, because the reset
# synchronizers need it and stay off the chains.
set_dont_use [concat $dont_use_cells SDF*]

# Registers keep their names and polarity, so that sign-off and the equivalence check pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept unit borders (kept_modules in flow/settings.tcl). Each such module is built once, within its own ports,
# against the times at those ports in the committed border file, so that a unit whose RTL is unchanged comes
# out with the same cells and connections whatever changes elsewhere. An empty SYNTH_BORDERS builds without the
# file, for make synth-borders.
set_keep_hierarchy -ports {*}$kept_modules
set borders_file [expr {[info exists env(SYNTH_BORDERS)] ? $env(SYNTH_BORDERS) : "tools/synth_borders.txt"}]
if {$borders_file ne "" && ![file readable $borders_file]} {
    error "border file $borders_file is missing"
}

# The macros stay instances of their Liberty cells, also where a simulation model of the same name is among the sources
read_rtl -top $top {*}[concat {*}[lmap macro $macro_masters { list -blackbox $macro }]] {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

if {$borders_file ne ""} {
    synthesize -borders $borders_file
} else {
    synthesize
}

# The netlist is flat, each cell under its instance path, as layout, scan and sign-off find them
write_netlist -flat -paths $netlist
report_borders > $synth_reports/borders.txt
report_cell_usage > $synth_reports/cell_usage.rpt
report_design_area > $synth_reports/area.rpt
report_checks -path_count 5 > $synth_reports/worst_paths.rpt
report_wns > $synth_reports/wns.rpt

# The specification allows SLVT on at most a quarter of the cells
set total 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
puts [format "SLVT share: %d of %d cells (%.1f%%)" $slvt $total $share]
if {$share > 25.0} {
    error [format "SLVT share %.1f%% is over 25%%" $share]
}
