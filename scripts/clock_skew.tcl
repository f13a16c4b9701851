# Skew and insertion delay of the link and host trees in one mode at the slow corner, on a layout with its tree

set skew_limit 80.0
set insertion_limit 350.0
set fanout_limit 500

set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : ""}]
if {$mode ni {func capture}} {
    puts "FAIL clock-skew: mode '$mode' is neither func nor capture"
    exit 1
}
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : ""}]
if {$layout eq "" || ![file readable $layout]} {
    puts "FAIL clock-skew: no clock tree, no layout after the clock-tree stage ('$layout')"
    exit 1
}

source flow/settings.tcl
source scripts/read_layout.tcl
foreach file $liberty_files {
    read_liberty $file
}
read_layout $layout
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# The clock ports that reach a net through the clock logic. Registers and macros end the search, and a clock gate
# is followed through its clock pin only.
proc clock_ports {net} {
    global clock_port_cache
    set key [$net getName]
    if {[info exists clock_port_cache($key)]} {
        return $clock_port_cache($key)
    }
    set clock_port_cache($key) {}
    set driver [driver_of $net]
    set found {}
    if {$driver eq ""} {
    } elseif {[string match *dbBTerm* $driver]} {
        lappend found [$driver getName]
    } else {
        set inst [$driver getInst]
        if {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst]]} {
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {[string match ICG* [master_of $inst]] && [[$input getMTerm] getName] ne "CLK"} continue
                lappend found {*}[clock_ports [$input getNet]]
            }
        }
    }
    set clock_port_cache($key) [lsort -unique $found]
    return $clock_port_cache($key)
}

# Sinks of a domain: clock pins that its port and clk_scan both reach, so through the controller. The
# controllers' own flops on the free-running port clock are not on the tree.
set sinks {link {} host {}}
set clock_nets {link {} host {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pins [lsearch -all -inline -regexp [lmap iterm [$inst getITerms] { [$iterm getMTerm] getName }] {^[rw]?clk$}]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        set pins {CLK}
    } else {
        continue
    }
    foreach pin $pins {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set clocks [lsearch -all -inline -regexp [clock_ports $net] {^clk_(link|host|scan)$}]
        foreach domain {link host} {
            if {$clocks eq [list clk_$domain clk_scan]} {
                dict set sinks $domain [string map {\\ ""} [$inst getName]]/$pin 1
                dict set clock_nets $domain [$net getName] 1
            }
        }
    }
}

set failures 0
foreach domain {link host} {
    if {[dict size [dict get $sinks $domain]] == 0} {
        puts "FAIL clock-skew: no clock pins found behind the $domain controller"
        exit 1
    }
}

# A leaf net with hundreds of clock pins means that the tree was never built
foreach domain {link host} {
    set widest 0
    set widest_net ""
    foreach name [dict keys [dict get $clock_nets $domain]] {
        set fanout [llength [[$block findNet $name] getITerms]]
        if {$fanout > $widest} {
            set widest $fanout
            set widest_net $name
        }
    }
    if {$widest > $fanout_limit} {
        puts "FAIL clock-skew: no clock tree, net $widest_net drives $widest pins of the $domain domain"
        exit 1
    }
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}
set clock_pins [get_pins -quiet {*/CLK */clk */wclk */rclk}]

# A second mode read into the same session took minutes, so each mode has a session of its own
read_sdc constraints/risle_ll_$mode.sdc

# In functional mode the controllers' clock gates have their enable held at 1, and the static timer then passes
# no rising edge through them. The enable is freed here, since it changes no clock path.
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_mode]
}
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
    estimate_parasitics -placement
}

# Skew is the spread of the late rising arrivals, and insertion delay the latest of them
puts [format "%-8s %-9s %6s %10s %10s %8s %10s" mode clock sinks earliest latest skew insertion]
foreach domain {link host} {
    set earliest ""
    set latest ""
    set found 0
    foreach pin $clock_pins {
        if {![dict exists $sinks $domain [get_full_name $pin]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
        incr found
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    set count [dict size [dict get $sinks $domain]]
    if {$found < $count} {
        puts "FAIL clock-skew: $mode clk_$domain brings a rising edge to $found of its $count clock pins"
        incr failures
        continue
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%-8s %-9s %6d %10.1f %10.1f %8.1f %10.1f" $mode clk_$domain $count $earliest $latest $skew $latest]
    if {$skew > $skew_limit} {
        puts [format "FAIL clock-skew: %s clk_%s skew %.1f ps is over %.0f ps" $mode $domain $skew $skew_limit]
        incr failures
    }
    if {$latest > $insertion_limit} {
        puts [format "FAIL clock-skew: %s clk_%s insertion delay %.1f ps is over %.0f ps" $mode $domain $latest \
                  $insertion_limit]
        incr failures
    }
}

if {$failures > 0} {
    puts "FAIL clock-skew: $failures misses in $mode mode on $layout"
    exit 1
}
puts "PASS clock-skew: $mode mode, skew at most $skew_limit ps and insertion at most $insertion_limit ps in both domains"
