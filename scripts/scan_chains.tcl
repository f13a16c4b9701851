# Scan chains of a gate-level netlist, traced back from each scan_out port, for the shift and capture benches
# (CHAIN_REPORT, CLOCK_PROBES) and for the hand-off (CHAIN_LIST: every chain's domain, ports and flops in order).
# Every scan_out port must end a chain and there must be as many as the flow stitches, or nothing is written to
# CHAIN_LIST and the script exits 1.

source flow/settings.tcl
set netlist $::env(NETLIST)
set chain_report [expr {[info exists ::env(CHAIN_REPORT)] ? $::env(CHAIN_REPORT) : ""}]
if {![file readable $netlist]} {
    puts "FAIL scan chains: cannot read $netlist"
    exit 1
}

source scripts/read_layout.tcl
read_layout $netlist
set block [ord::get_db_block]

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [string match SDF* [master_of $inst]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst]]
}

# Inversion of a buffer (0) or an inverter (1), and empty for any other cell
proc repeater_inversion {inst} {
    set master [master_of $inst]
    if {[regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return 1
    }
    return ""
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

proc input_iterms {inst} {
    return [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}
    }] ""]
}

# Goes back from a net through buffers and inverters. Returns the driving pin or port and the inversions passed.
proc trace_back {net} {
    set inversions 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} {
            return [list $driver $inversions]
        }
        set inst [$driver getInst]
        set inversion [repeater_inversion $inst]
        if {$inversion eq ""} {
            return [list $driver $inversions]
        }
        incr inversions $inversion
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
}

# The clock ports that reach a net through the clock logic. Registers end the search, and a clock gate is
# followed through its clock pin only.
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
        if {![is_register $inst]} {
            foreach input [input_iterms $inst] {
                if {[string match ICG* [master_of $inst]] && [[$input getMTerm] getName] ne "CLK"} continue
                lappend found {*}[clock_ports [$input getNet]]
            }
        }
    }
    set clock_port_cache($key) [lsort -unique $found]
    return $clock_port_cache($key)
}

proc flop_domain {inst} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        return none
    }
    set ports [clock_ports $clock_net]
    set domains {}
    if {"clk_link" in $ports} { lappend domains link }
    if {"clk_host" in $ports} { lappend domains host }
    if {"clk_scan" ni $ports || [llength $domains] != 1} {
        return "none"
    }
    return [lindex $domains 0]
}

proc scan_enable_reaches {net} {
    lassign [trace_back $net] driver
    return [expr {$driver ne "" && [string match *dbBTerm* $driver] && [$driver getName] eq "scan_en"}]
}

# The bits of the scan_out ports: those that the flow stitches and any others that the netlist has
set scan_out_bits {}
for {set bit 0} {$bit < $scan_chain_count} {incr bit} {
    lappend scan_out_bits $bit
}
set scan_port_count [dict create scan_in 0 scan_out 0]
foreach bterm [$block getBTerms] {
    if {[regexp {^(scan_in|scan_out)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
        dict incr scan_port_count $bus
        if {$bus eq "scan_out"} {
            lappend scan_out_bits $bit
        }
    }
}
set scan_out_bits [lsort -integer -unique $scan_out_bits]
foreach bus {scan_in scan_out} {
    if {[dict get $scan_port_count $bus] != $scan_chain_count} {
        fail "the netlist has [dict get $scan_port_count $bus] $bus ports, not $scan_chain_count"
    }
}

# Every chain, from its output port back to its input port
set on_chain [dict create]
set chains {}
set chain_flops [dict create]
foreach bit $scan_out_bits {
    set port [$block findBTerm "scan_out\[$bit\]"]
    if {$port eq "NULL"} {
        fail "chain $bit: no port scan_out\[$bit\]"
        continue
    }
    lassign [trace_back [$port getNet]] driver inversions
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
        fail "chain $bit: scan_out\[$bit\] has no chain, it is not driven by a gate"
        continue
    }

    # scan_out is gated by scan_en: an AND passes the chain as it is, a NAND inverts it
    set gate [$driver getInst]
    if {![regexp {^N?AND2} [master_of $gate]]} {
        fail "chain $bit: scan_out\[$bit\] has no chain, it comes from [$gate getName] ([master_of $gate]),\
              not from a gate with scan_en"
        continue
    }
    if {[string match NAND* [master_of $gate]]} {
        incr inversions
    }
    set chain_net ""
    foreach input [input_iterms $gate] {
        if {![scan_enable_reaches [$input getNet]]} {
            set chain_net [$input getNet]
        }
    }
    if {$chain_net eq ""} {
        fail "chain $bit: the gate [$gate getName] at scan_out\[$bit\] has no input besides scan_en"
        continue
    }

    set flops {}
    set domains {}
    set start ""
    set net $chain_net
    while {1} {
        lassign [trace_back $net] driver passed
        incr inversions $passed
        if {$driver eq ""} {
            fail "chain $bit: cannot be traced, undriven net [$net getName] after [llength $flops] flops"
            break
        }
        if {[string match *dbBTerm* $driver]} {
            set start [$driver getName]
            break
        }
        set inst [$driver getInst]
        if {![is_scan_flop $inst] || [[$driver getMTerm] getName] ne "QN"} {
            fail "chain $bit: cannot be traced, [$inst getName] ([master_of $inst]) breaks the chain after\
                  [llength $flops] flops"
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $bit: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
            break
        }
        dict set on_chain [$inst getName] $bit
        set flops [linsert $flops 0 [$inst getName]]
        incr inversions
        lappend domains [flop_domain $inst]
        set net [[$inst findITerm SI] getNet]
        if {$net eq "NULL"} {
            fail "chain $bit: [$inst getName] has no scan input"
            break
        }
    }
    if {$start eq ""} continue
    if {$start ne "scan_in\[$bit\]"} {
        fail "chain $bit: starts at $start, not at scan_in\[$bit\]"
    }
    set domains [lsort -unique $domains]
    if {"none" in $domains} {
        fail "chain $bit: holds a flop that is not clocked by clk_scan and exactly one domain"
    } elseif {[llength $domains] != 1} {
        fail "chain $bit: mixes the [join $domains { and }] domains"
    }
    if {[llength $flops] == 0} {
        fail "chain $bit: no flops"
        continue
    }
    lappend chains [list $bit [llength $flops] [expr {$inversions % 2}] [join $domains +] [lindex $flops 0] [lindex $flops end]]
    dict set chain_flops $bit [list $start $flops]
}
if {[llength $chains] != $scan_chain_count} {
    fail "[llength $chains] chains traced, not $scan_chain_count"
}

# Every scan flop lies on exactly one chain. The spare cells' flops are plain flops, which stay off the chains
# and are not counted here.
set scan_flops 0
set stray {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
        lappend stray [$inst getName]
    }
}
if {[llength $stray] > 0} {
    fail "[llength $stray] of $scan_flops scan flops are on no chain, for example [lindex $stray 0]"
}

foreach chain $chains {
    lassign $chain bit length inverts domain
    puts [format "chain %2d: %-4s %5d flops, %s" $bit $domain $length [expr {$inverts ? "inverting" : "not inverting"}]]
}
if {$chain_report ne ""} {
    set handle [open $chain_report w]
    puts $handle "# chain length inverts domain first_flop last_flop"
    foreach chain $chains {
        puts $handle [join $chain " "]
    }
    close $handle
}

# Probes for the capture bench: in each domain, the first flop of its first chain and the net that the clock
# controller drives towards it, above any tree buffers
proc verilog_name {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return $name
    }
    return "\\$name "
}

if {[info exists ::env(CLOCK_PROBES)]} {
    set handle [open $::env(CLOCK_PROBES) w]
    foreach domain {link host} {
        set leaf ""
        foreach chain $chains {
            if {[lindex $chain 3] eq $domain} {
                set leaf [$block findInst [lindex $chain 4]]
                break
            }
        }
        if {$leaf eq "" || $leaf eq "NULL"} {
            fail "no scan flop of the $domain domain to probe"
            continue
        }
        lassign [trace_back [[$leaf findITerm CLK] getNet]] driver inversions
        if {$driver eq "" || [string match *dbBTerm* $driver] || $inversions % 2} {
            fail "the clock of [$leaf getName] does not come without inversion from a controller gate"
            continue
        }
        set root [$driver getNet]
        set macro [string toupper $domain]
        puts $handle "`define ${macro}_CLOCK_ROOT dut.[verilog_name [$root getName]]"
        puts $handle "`define ${macro}_CLOCK_LEAF dut.[verilog_name [$leaf getName]].CLK"
        puts "$domain clock probes: net [$root getName] from [[$driver getInst] getName], leaf [$leaf getName]"
    }
    close $handle
}

# Probes for the shift bench: the clock and scan-enable pins of every scan flop, by name. The clock of a
# negative-edge flop is inverted, so that each probe rises at the flop's shift pulse.
if {[info exists ::env(ENABLE_PROBES)]} {
    set probed {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend probed $inst
        }
    }
    if {[llength $probed] == 0} {
        fail "no scan flops to probe"
    }
    set handle [open $::env(ENABLE_PROBES) w]
    puts $handle "localparam integer SCAN_FLOPS = [llength $probed];"
    puts $handle "wire \[SCAN_FLOPS-1:0\] scan_flop_clocks;"
    puts $handle "wire \[SCAN_FLOPS-1:0\] scan_flop_enables;"
    puts $handle "string scan_flop_names \[0:SCAN_FLOPS-1\];"
    set index 0
    foreach inst $probed {
        set pin dut.[verilog_name [$inst getName]]
        set edge [expr {[string match SDFL* [master_of $inst]] ? "~" : ""}]
        puts $handle "assign scan_flop_clocks\[$index\] = $edge$pin.CLK;"
        puts $handle "assign scan_flop_enables\[$index\] = $pin.SE;"
        incr index
    }
    puts $handle "initial begin"
    set index 0
    foreach inst $probed {
        puts $handle "  scan_flop_names\[$index\] = \"[string map {\\ {} \" {}} [$inst getName]]\";"
        incr index
    }
    puts $handle "end"
    close $handle
    puts "scan-enable probes: [llength $probed] scan flops"
}

if {[llength $failures] > 0} {
    puts "FAIL scan chains: [llength $failures] faults in $netlist"
    exit 1
}

# The hand-off description: one line per chain, then one line per flop in shift order, from scan_in to scan_out
if {[info exists ::env(CHAIN_LIST)]} {
    set handle [open $::env(CHAIN_LIST) w]
    puts $handle "# Generated file: written by scripts/scan_chains.tcl (make views or make eco-views, into the\
hand-off folder) from the final netlist ${top}.v. Do not edit."
    puts $handle "# $scan_chain_count scan chains of $top holding $scan_flops scan flops. All shift on clk_scan with\
scan_mode and scan_en high;"
    puts $handle "# each chain's flops are captured by the functional clock of its domain."
    puts $handle "# chain N domain DOMAIN clock CLOCK length FLOPS scan_in PORT scan_out PORT inverting yes|no"
    puts $handle "# flop N POSITION INSTANCE, POSITION 1 next to scan_in, INSTANCE as in the netlist without its\
Verilog escape"
    foreach chain $chains {
        lassign $chain bit length inverts domain
        lassign [dict get $chain_flops $bit] start flops
        puts $handle [format "chain %d domain %s clock clk_%s length %d scan_in %s scan_out %s inverting %s" \
                          $bit $domain $domain $length $start "scan_out\[$bit\]" [expr {$inverts ? "yes" : "no"}]]
    }
    foreach chain $chains {
        set bit [lindex $chain 0]
        set position 0
        foreach flop [lindex [dict get $chain_flops $bit] 1] {
            puts $handle "flop $bit [incr position] [string map {\\ {}} $flop]"
        }
    }
    close $handle
}
puts "PASS scan chains: [llength $chains] chains hold all $scan_flops scan flops, each in one domain"
