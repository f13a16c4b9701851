# Clock tree inventory of each fast domain: buffers by size, leaves by fanout, clock net capacitance and the
# power of the tree's cells, at the slow corner in functional mode

proc fail {text} {
    puts "FAIL clock-tree-report: $text"
    exit 1
}
foreach name {TREE_LAYOUT TREE_SPEF TREE_REPORT} {
    set $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
if {$TREE_LAYOUT eq "" || ![file readable $TREE_LAYOUT]} { fail "layout '$TREE_LAYOUT' is missing" }
if {$TREE_SPEF ne "" && ![file readable $TREE_SPEF]} { fail "parasitics '$TREE_SPEF' are missing" }
if {$TREE_REPORT eq ""} { fail "no report file named" }

source flow/settings.tcl
source scripts/read_layout.tcl
foreach file $liberty_files { read_liberty $file }
read_layout $TREE_LAYOUT
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
read_sdc constraints/risle_ll_func.sdc
set_propagated_clock [all_clocks]
if {$TREE_SPEF ne ""} {
    read_spef $TREE_SPEF
    set parasitics "extracted ($TREE_SPEF)"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

proc master_of {inst} { [$inst getMaster] getName }
proc is_sink {inst} { expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst]]} }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Each tree from its controller's clock switch down to the register and macro clock pins, through buffers,
# inverters and clock gates. A gate is entered through its clock pin only.
set scene [lindex [get_scenes] 0]
set report [open $TREE_REPORT.tmp w]
puts $report "Clock trees of $TREE_LAYOUT, parasitics $parasitics, slow corner, functional mode"
set totals [dict create power 0.0 capacitance 0.0]
foreach domain {link host} {
    set switch [$block findInst u_${domain}_clock.u_switch]
    if {$switch eq "NULL"} { fail "no clock switch u_${domain}_clock.u_switch" }
    set pending [list [output_net $switch]]
    set seen {}
    set cells {}
    set leaves {}
    set nets {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sink $inst]} {
                incr sinks
            } elseif {[string match ICG* [master_of $inst]] && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            } else {
                lappend cells $inst
                lappend pending [output_net $inst]
            }
        }
        if {$sinks > 0} { dict set leaves [$net getName] $sinks }
    }
    if {![dict size $leaves]} { fail "the $domain tree reaches no register or macro clock pin" }

    # Buffers by master
    set by_master {}
    foreach inst $cells { dict incr by_master [regsub {_ASAP7_75t_.*$} [master_of $inst] {}] }
    set leaf_drivers {}
    dict for {name count} $leaves {
        set driver [[$block findNet $name] getFirstOutput]
        dict incr leaf_drivers [regsub {_ASAP7_75t_.*$} [master_of [$driver getInst]] {}]
    }

    # Leaves by fanout
    set bins {8 16 24 32 40 48 64 1000000}
    set histogram {}
    set sink_total 0
    set largest 0
    foreach count [dict values $leaves] {
        incr sink_total $count
        set largest [expr {max($largest, $count)}]
        foreach bin $bins {
            if {$count <= $bin} { dict incr histogram $bin; break }
        }
    }

    # Capacitance of every tree net, pins and wire, and the power of the tree's cells
    set capacitance 0.0
    set leaf_capacitance 0.0
    foreach net $nets {
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} { fail "net [$net getName] is unknown to the timer" }
        set value [sta::Net_capacitance $sta_net $scene max]
        set capacitance [expr {$capacitance + $value}]
        if {[dict exists $leaves [$net getName]]} { set leaf_capacitance [expr {$leaf_capacitance + $value}] }
    }
    with_output_to_variable text { report_power -instances [get_cells [lmap inst $cells { $inst getName }]] -digits 6 }
    set power 0.0
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+\S} $line -> internal switching leakage total]} {
            set power [expr {$power + $total}]
            incr rows
        }
    }
    if {$rows != [llength $cells] || $power <= 0.0} {
        fail "the power report gave $rows rows for the $domain tree's [llength $cells] cells"
    }

    puts $report ""
    puts $report [format "clk_%s: %d cells in the tree, %d leaves, %d sinks" $domain [llength $cells] [dict size $leaves] $sink_total]
    puts $report [format "  cells by size: %s" [join [lmap {master count} [lsort -stride 2 -index 0 -dictionary $by_master] { string cat $master " " $count }] {, }]]
    puts $report [format "  leaf drivers: %s" [join [lmap {master count} [lsort -stride 2 -index 0 -dictionary $leaf_drivers] { string cat $master " " $count }] {, }]]
    set low 1
    set line "  leaves by fanout:"
    foreach bin $bins {
        set label [expr {$bin > 1000 ? "$low+" : "$low-$bin"}]
        append line [format " %s %d," $label [expr {[dict exists $histogram $bin] ? [dict get $histogram $bin] : 0}]]
        set low [expr {$bin + 1}]
    }
    puts $report [string trimright $line ,]
    puts $report [format "  mean leaf fanout %.1f, largest %d" [expr {double($sink_total) / [dict size $leaves]}] $largest]
    puts $report [format "  clock net capacitance %.2f pF, of it leaves %.2f pF" [expr {$capacitance * 1e12}] [expr {$leaf_capacitance * 1e12}]]
    puts $report [format "  tree cell power %.2f mW" [expr {$power * 1e3}]]
    dict set totals power [expr {[dict get $totals power] + $power}]
    dict set totals capacitance [expr {[dict get $totals capacitance] + $capacitance}]
}
puts $report ""
puts $report [format "both trees: clock net capacitance %.2f pF, tree cell power %.2f mW" \
    [expr {[dict get $totals capacitance] * 1e12}] [expr {[dict get $totals power] * 1e3}]]
puts $report "Power: the timer's estimate with each clock toggling every period, at the slow corner; sign-off's own power\
figure is the one recorded."
close $report
file rename -force $TREE_REPORT.tmp $TREE_REPORT
puts [exec cat $TREE_REPORT]
puts "PASS clock-tree-report: $TREE_REPORT"
