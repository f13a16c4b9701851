# Hold cells of a layout by path class, stage and mode

proc fail {text} {
    puts "FAIL hold-classes: $text"
    exit 1
}
set inputs {}
foreach name {HOLD_LAYOUT HOLD_SPEF HOLD_SDC HOLD_STAGES HOLD_REPORT} {
    set $name [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set stage_files {}
foreach stage $HOLD_STAGES {
    lassign [split $stage :] label file
    dict set stage_files $label $file
}
set mode_sdcs [lmap mode {func shift capture} { string cat $HOLD_SDC _$mode.sdc }]
foreach file [list $HOLD_LAYOUT $HOLD_SPEF {*}$mode_sdcs {*}[dict values $stage_files]] {
    if {$file eq "" || ![file readable $file]} { fail "input file '$file' is missing" }
}

source flow/settings.tcl
source scripts/read_layout.tcl
foreach file [lsort -unique [concat $liberty_files $fast_liberty_files]] { read_liberty $file }
read_layout $HOLD_LAYOUT
set block [ord::get_db_block]
set started [clock seconds]

proc master_of {inst} { [$inst getMaster] getName }
proc is_register {inst} { regexp {^(SDF|DFF|DHL|DLL|ICG)} [master_of $inst] }
proc stops {inst} { expr {[[$inst getMaster] isBlock] || [is_register $inst]} }
proc output_nets {inst} {
    lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue }
}

# Functional domain of a register or macro: the functional clock ports that reach its clock pins
proc clock_ports {net} {
    global clock_port_cache
    set key [$net getName]
    if {[info exists clock_port_cache($key)]} { return $clock_port_cache($key) }
    set clock_port_cache($key) {}
    set found [lmap bterm [$net getBTerms] { $bterm getName }]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]
        && ![regexp {^(SDF|DFF|DHL|DLL)} [master_of [$driver getInst]]]} {
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* [master_of [$driver getInst]]] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend found {*}[clock_ports [$input getNet]]
        }
    }
    set clock_port_cache($key) [lsort -unique $found]
}
proc domain {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK clk rclk} || [$iterm getNet] eq "NULL"} continue
        foreach port [clock_ports [$iterm getNet]] {
            if {[regexp {^clk_(link|host)$} $port -> name]} { lappend found $name }
        }
    }
    join [lsort -unique $found] +
}

set pin_kinds {SI scan SE enable CLK clock SETN async RESETN async}

# Pins that a net feeds, as {kind pin domain}: through cells with one input only, a gate counted as kind gate,
# or with through "all" through every cell that is neither a register nor a macro
proc endpoints {net through visited} {
    upvar $visited seen
    if {[info exists seen([$net getName])]} { return {} }
    set seen([$net getName]) 1
    set found [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { list port [$bterm getName] - } else continue }]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set inputs [llength [lmap i [$inst getITerms] { if {[$i isInputSignal]} { set i } else continue }]]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend found [list clock [$iterm getName] -]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend found [list macro [$iterm getName] -]
        } elseif {[is_register $inst]} {
            set kind [expr {[dict exists $::pin_kinds $pin] ? [dict get $::pin_kinds $pin] : "data"}]
            if {$kind eq "data" && [string match ICG* [master_of $inst]]} { set kind clock }
            lappend found [list $kind [$iterm getName] [domain $inst]]
        } elseif {$through eq "all" || $inputs == 1} {
            foreach out [output_nets $inst] { lappend found {*}[endpoints $out $through seen] }
        } else {
            lappend found [list gate [$iterm getName] -]
        }
    }
    return $found
}

# Class of a cell from the pins it feeds and the launch points behind it, or nothing. The first class that
# applies wins, and a crossing is a register pin of one functional domain launched from the other.
proc classify {ends sources} {
    set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set registers [lsearch -all -inline -not -glob $sources port:*]
    set captures [lsort -unique [lmap end $ends { if {[lindex $end 0] in {data async}} { lindex $end 2 } else continue }]]
    set crossing 0
    foreach capture $captures {
        foreach launch $registers { if {$launch ne "" && $capture ne "" && $launch ne $capture} { set crossing 1 } }
    }
    if {"clock" in $kinds} { return ""
    } elseif {"scan" in $kinds} { return "scan shift"
    } elseif {"macro" in $kinds} { return "SRAM inputs"
    } elseif {"enable" in $kinds} { return "scan enable"
    } elseif {$crossing} { return "crossings"
    } elseif {"port" in $kinds || ([llength $captures] && ![llength $registers] && [llength $sources])} {
        return "port paths"
    } elseif {[llength $captures] == 1 && [lindex $captures 0] ne "" && $registers eq $captures} {
        return "functional"
    }
    return ""
}

# Records a cell's class from the pins it feeds and where its paths start, or prints it and counts it unclassified
proc assign_class {name ends} {
    set sources [dict get $::sources_of $name]
    set class [classify $ends $sources]
    if {$class eq ""} {
        puts "FAIL hold-classes: $name ([master_of [dict get $::cells $name]]) is unclassified: feeds [expr {[llength $ends]
            ? "[lsort -unique [lmap end $ends { lindex $end 0 }]] pins, launched from {$sources}" : "no register, macro or port"}]"
        incr ::unclassified
        return 0
    }
    dict set ::class_of $name $class
    return 1
}

# Launch points of a net: link and host registers and macros, input ports as port:NAME; tie cells give nothing
proc launches {net} {
    global launch_cache
    set key [$net getName]
    if {[info exists launch_cache($key)]} { return $launch_cache($key) }
    set launch_cache($key) {}
    set found [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { string cat port: [$bterm getName] } else continue }]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[stops $inst]} {
            lappend found [domain $inst]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend found {*}[launches [$input getNet]] }
            }
        }
    }
    set launch_cache($key) [lsort -unique $found]
}

# Hold cells, by the repair's names (hold<N>) and by the delay masters of hold_cells
set by_name {}
set by_master {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set by_name [$inst getName] $inst }
    foreach pattern $hold_cells {
        if {[string match $pattern [master_of $inst]]} { dict set by_master [$inst getName] $inst }
    }
}
set cells [dict merge $by_name $by_master]
if {[dict size $cells] == 0} { fail "no hold cells in $HOLD_LAYOUT, none named hold<N> and none of $hold_cells" }

# Class of each cell from the pins that it feeds through buffers, inverters and delay cells. A cell that feeds
# gates alone is classified later from the worst hold path through it.
set unclassified 0
set class_of {}
set ends_of {}
set sources_of {}
set via_gates {}
dict for {name inst} $cells {
    array unset seen
    set ends [endpoints [lindex [output_nets $inst] 0] single seen]
    set input [lindex [lmap i [$inst getITerms] { if {[$i isInputSignal]} { set i } else continue }] 0]
    dict set sources_of $name [launches [$input getNet]]
    set direct [lsearch -all -inline -not -index 0 $ends gate]
    if {![llength $direct] && [llength $ends]} {
        lappend via_gates $name
        continue
    }
    if {![assign_class $name $direct]} continue
    dict set ends_of $name [lsort -unique [lmap end $direct { list [lindex $end 0] [lindex $end 1] }]]
}
if {$unclassified} { fail "$unclassified of [dict size $cells] hold cells unclassified in $HOLD_LAYOUT" }

# Stage: the first stage layout that holds the cell, else the ECO on the final layout
set stage_of {}
dict for {label file} $stage_files {
    set handle [open $file]
    while {[gets $handle line] >= 0 && ![string match "END COMPONENTS*" $line]} {
        if {[regexp {^\s*- (\S+) } $line -> name] && [dict exists $cells $name] && ![dict exists $stage_of $name]} {
            dict set stage_of $name $label
        }
    }
    close $handle
}
set stages [concat [dict keys $stage_files] eco]

# Mode: the one with the least hold slack over each cell's endpoints, both corners taken together
foreach mode {func shift capture} sdc $mode_sdcs {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
    read_sdc -mode $mode $sdc
}
read_spef $HOLD_SPEF
set ends [lsort -unique [concat {*}[dict values $ends_of]]]
set pins [concat [get_pins [lmap end $ends { if {[lindex $end 0] ni {port clock}} { string map {\\ {}} [lindex $end 1] } else continue }]] \
              [get_ports -quiet [lmap end $ends { if {[lindex $end 0] eq "port"} { lindex $end 1 } else continue }]]]
set slack_of {}
set least_of {}
foreach mode {func shift capture} {
    foreach scene [list ${mode}_slow ${mode}_fast] {
        foreach end [find_timing_paths -path_delay min -scenes $scene -to $pins -endpoint_path_count 1 \
                         -group_path_count 1000000] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $slack_of $pin $mode] || $slack < [dict get $slack_of $pin $mode]} {
                dict set slack_of $pin $mode $slack
            }
        }
    }
}

set modes {}

# A cell that feeds gates takes the class of the endpoint with the least hold slack through it, in any mode
foreach name $via_gates {
    array unset seen
    set cone {}
    foreach end [endpoints [lindex [output_nets [dict get $cells $name]] 0] all seen] {
        dict set cone [string map {\\ {}} [lindex $end 1]] $end
    }
    set least {}
    set worst ""
    foreach mode {func shift capture} {
        foreach scene [list ${mode}_slow ${mode}_fast] {
            foreach end [find_timing_paths -path_delay min -scenes $scene -through [get_pins [string map {\\ {}} $name]/Y] \
                             -endpoint_path_count 1 -group_path_count 1] {
                set slack [get_property $end slack]
                set pin [get_full_name [get_property $end endpoint]]
                if {![dict exists $least $mode] || $slack < [dict get $least $mode]} { dict set least $mode $slack }
                if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
            }
        }
    }
    set ends [expr {$worst ne "" && [dict exists $cone [lindex $worst 1]] ? [list [dict get $cone [lindex $worst 1]]] : {}}]
    # With no hold path through it in any mode, the pins that the gates behind it feed through buffers decide
    if {$worst eq ""} {
        array unset seen
        foreach gate [endpoints [lindex [output_nets [dict get $cells $name]] 0] single seen] {
            foreach net [output_nets [[$block findITerm [lindex $gate 1]] getInst]] {
                lappend ends {*}[lsearch -all -inline -not -index 0 [endpoints $net single seen] gate]
            }
        }
    }
    if {![assign_class $name $ends]} continue
    dict set ends_of $name [lmap end $ends { lrange $end 0 1 }]
    dict set least_of $name $least
}
if {$unclassified} { fail "$unclassified of [dict size $cells] hold cells unclassified in $HOLD_LAYOUT" }

dict for {name ends} $ends_of {
    set least [expr {[dict exists $least_of $name] ? [dict get $least_of $name] : {}}]
    foreach end [expr {[dict exists $least_of $name] ? {} : $ends}] {
        set pin [string map {\\ {}} [lindex $end 1]]
        if {![dict exists $slack_of $pin]} continue
        dict for {mode slack} [dict get $slack_of $pin] {
            if {![dict exists $least $mode] || $slack < [dict get $least $mode]} { dict set least $mode $slack }
        }
    }
    if {![dict size $least]} {
        dict set modes $name untimed
        continue
    }
    # Modes within 0.5 ps of the least slack share the cell
    set worst [tcl::mathfunc::min {*}[dict values $least]]
    dict set modes $name [join [lmap mode {func capture shift} {
        if {[dict exists $least $mode] && [dict get $least $mode] - $worst < 0.5} { set mode } else continue
    }] +]
}

# Report
set classes {"scan shift" "SRAM inputs" "crossings" "functional" "scan enable" "port paths"}
set mode_names [lsort -unique [dict values $modes]]
proc area {inst} { expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double([$::block getDbUnitsPerMicron])**2} }
set report [open $HOLD_REPORT.tmp w]
puts $report "Hold cells of $HOLD_LAYOUT"
set both [llength [lmap name [dict keys $by_name] { if {[dict exists $by_master $name]} { set name } else continue }]]
puts $report [format "%d cells: %d named hold<N>, %d of the delay masters %s, %d both; %d named only (now %s), %d master only" \
    [dict size $cells] [dict size $by_name] [dict size $by_master] $hold_cells $both [expr {[dict size $by_name] - $both}] \
    [lsort -unique [lmap name [dict keys $by_name] { if {![dict exists $by_master $name]} { master_of [dict get $cells $name] } else continue }]] \
    [expr {[dict size $by_master] - $both}]]
puts $report ""
set header [format "%-12s %6s %9s %9s" class cells "area um2" endpoints]
foreach stage $stages { append header [format " %7s" $stage] }
foreach mode $mode_names { append header [format " %13s" $mode] }
puts $report $header
set total [dict create cells 0 area 0.0 endpoints 0]
foreach class [concat $classes total] {
    set count 0
    set area 0.0
    set pins {}
    set by {}
    dict for {name inst} $cells {
        if {$class ne "total" && [dict get $class_of $name] ne $class} continue
        incr count
        set area [expr {$area + [area $inst]}]
        foreach end [dict get $ends_of $name] { dict set pins [lindex $end 1] 1 }
        dict incr by [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "eco"}]
        dict incr by [dict get $modes $name]
    }
    if {$count == 0} continue
    set line [format "%-12s %6d %9.2f %9d" $class $count $area [dict size $pins]]
    foreach key [concat $stages $mode_names] {
        append line [format [expr {$key in $stages ? " %7d" : " %13d"}] [expr {[dict exists $by $key] ? [dict get $by $key] : 0}]]
    }
    puts $report $line
}
puts $report "\nStages: the first of [join [dict keys $stage_files] {, }] whose layout holds the cell, else eco."
puts $report "Modes: least hold slack over the cell's endpoints in each mode, at both corners, from $HOLD_SPEF."
puts $report "Endpoints: distinct pins the cells feed; in the total, a pin fed by cells of two classes counts once."
puts $report [format "Run time: %d s after reading the layout" [expr {[clock seconds] - $started}]]
close $report
set listing [open [file rootname $HOLD_REPORT]_cells.txt w]
dict for {name inst} $cells {
    puts $listing [list $name [master_of $inst] [dict get $class_of $name] [dict get $modes $name] \
                       [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "eco"}] [dict get $ends_of $name]]
}
close $listing
file rename -force $HOLD_REPORT.tmp $HOLD_REPORT
puts [exec cat $HOLD_REPORT]
puts "PASS hold-classes: [dict size $cells] hold cells classified, report in $HOLD_REPORT"
