# Spare cells of a layout (SPARE_LAYOUT, a DEF) against the spare settings of flow/settings.tcl. Run in openroad
# from the project root. Exits 1 on any failure.

source scripts/check_lines.tcl
proc examples {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 4] {; }][expr {[llength $items] > 5 ? {; ...} : {}}]" : ""}
}

source flow/settings.tcl
set layout [expr {[info exists ::env(SPARE_LAYOUT)] ? $::env(SPARE_LAYOUT) : ""}]
if {$layout eq "" || ![file readable $layout]} {
    puts "FAIL spare-cells: cannot read layout '$layout'"
    exit 1
}
source scripts/read_layout.tcl
if {[catch {read_layout $layout} message]} {
    puts "FAIL spare-cells: $layout could not be read: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set kinds {}
foreach {kind master count} $spare_kinds {
    dict set kinds $kind $master
}

# Spare cells by group and kind, registers, and the standard cells that carry a signal (no taps or fill)
set members {}
set spare_count 0
set registers {}
set cell_count 0
set misnamed {}
set signal_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {![dict exists $signal_masters $master_name]} {
        dict set signal_masters $master_name [llength [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mterm
        }]]
    }
    if {[dict get $signal_masters $master_name]} {
        incr cell_count
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[string match spare_* $name]} {
        incr spare_count
        if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} {
            lappend misnamed "$name is not named spare_gNN_KIND_N"
        } elseif {![dict exists $kinds $kind]} {
            lappend misnamed "$name is of no kind in spare_kinds"
        } elseif {$master_name ne [dict get $kinds $kind]} {
            lappend misnamed "$name is $master_name, not [dict get $kinds $kind]"
        } else {
            dict lappend members $group [list $kind $inst {*}$centre]
        }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        lappend registers [list $name {*}$centre]
    }
}

# Count by kind
puts [format "%-8s %-22s %6s %7s" kind master cells groups]
foreach kind [dict keys $kinds] {
    set cells 0
    set holding 0
    dict for {group cells_of} $members {
        set found [llength [lsearch -all -index 0 -exact $cells_of $kind]]
        incr cells $found
        if {$found} { incr holding }
    }
    puts [format "%-8s %-22s %6d %7d" $kind [dict get $kinds $kind] $cells $holding]
}
puts [format "%-8s %-22s %6d %7d" total "" $spare_count [dict size $members]]

check {$spare_count > 0} [format "spare cells present: %d, %.2f%% of %d standard cells (taps and fill not counted)" \
    $spare_count [expr {$cell_count ? 100.0 * $spare_count / $cell_count : 0.0}] $cell_count]
check {![llength $misnamed]} "spare cells named by group and kind, each of its kind's master[examples $misnamed]"

# Every group holds every kind
set incomplete {}
set whole {}
dict for {group cells_of} $members {
    set missing [lmap kind [dict keys $kinds] {
        if {[lsearch -index 0 -exact $cells_of $kind] >= 0} continue
        set kind
    }]
    if {[llength $missing]} {
        lappend incomplete "group $group lacks [join $missing {, }]"
    } else {
        lappend whole $group
    }
}
check {[dict size $members] > 0 && ![llength $incomplete]} \
    "every one of [dict size $members] groups holds all [dict size $kinds] kinds[examples $incomplete]"

# Inputs on a tie cell of the same group, outputs open. A tie cell's output may drive its own group's spare inputs.
set untied {}
set connected {}
dict for {group cells_of} $members {
    foreach cell $cells_of {
        set inst [lindex $cell 1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                set drivers [expr {$net eq "NULL" ? {} : [lmap other [$net getITerms] {
                    if {![$other isOutputSignal]} continue
                    $other getInst
                }]}]
                set tied [expr {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength $drivers] == 1
                                && [string match spare_${group}_* [[lindex $drivers 0] getName]]
                                && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]}]
                if {$net eq "NULL"} {
                    lappend untied "$pin is on no net"
                } elseif {!$tied} {
                    lappend untied "$pin is on [$net getName], driven by\
                        [join [lmap driver $drivers { $driver getName }] { and }][expr {[llength [$net getBTerms]] ? " and a port" : ""}]"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set own [expr {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getBTerms]] == 0}]
                foreach other [$net getITerms] {
                    if {$other eq $iterm} continue
                    if {![$other isInputSignal] || ![string match spare_${group}_* [[$other getInst] getName]]} {
                        set own 0
                    }
                }
                if {!$own} {
                    lappend connected "$pin drives [$net getName]"
                }
            }
        }
    }
}
check {![llength $untied]} "every spare input tied within its group[examples $untied]"
check {![llength $connected]} "every spare output open[examples $connected]"

# Distance from each register's centre to the nearest whole group, the distance to a group being that to its
# farthest cell. A group whose centre is farther than the best so far plus its radius is passed over.
set groups {}
foreach group $whole {
    set points [lmap cell [dict get $members $group] { lrange $cell 2 3 }]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set radius 0.0
    foreach point $points {
        set radius [expr {max($radius, hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y))}]
    }
    lappend groups [list $group $centre_x $centre_y $radius [concat {*}$points]]
}
set worst -1.0
set worst_register ""
set worst_group ""
foreach register $registers {
    lassign $register name x y
    set best Inf
    set best_group ""
    foreach group $groups {
        lassign $group label centre_x centre_y radius points
        if {hypot($centre_x - $x, $centre_y - $y) - $radius >= $best} continue
        set reach 0.0
        foreach {cell_x cell_y} $points {
            set reach [expr {max($reach, hypot($cell_x - $x, $cell_y - $y))}]
        }
        if {$reach < $best} {
            set best $reach
            set best_group $label
        }
    }
    if {$best > $worst} {
        set worst $best
        set worst_register $name
        set worst_group $best_group
    }
}
set worst_um [expr {$worst / $dbu}]
check {[llength $registers] > 0 && [llength $groups] > 0 && $worst_um <= $spare_bar} [format \
    "every one of %d registers within %.1f um of a whole group: farthest %.1f um, %s from %s" \
    [llength $registers] $spare_bar $worst_um [string map {\\ {}} $worst_register] \
    [expr {$worst_group eq "" ? "no group" : "group $worst_group"}]]

if {$failures} {
    puts "FAIL spare-cells: $failures of $checks checks failed on $layout"
    exit 1
}
puts "PASS spare-cells: $layout"
