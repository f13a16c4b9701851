# Scan: plain flops become their scan twins after the floorplan, and the chains are stitched by location after
# global placement

# The clock ports that reach a net through buffers, gates and clock gates. Registers end the search, and a clock
# gate is followed through its clock pin only.
proc clock_ports {net} {
    global clock_port_cache
    set key [$net getName]
    if {[info exists clock_port_cache($key)]} {
        return $clock_port_cache($key)
    }
    set clock_port_cache($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(S?DF|DFF|DHL|DLL)} $master]} continue
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
            lappend found {*}[clock_ports [$input getNet]]
        }
    }
    set clock_port_cache($key) [lsort -unique $found]
    return $clock_port_cache($key)
}

# link or host for a flop that the scan clock reaches through its domain's controller, else empty
proc scan_domain {inst} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        return ""
    }
    set ports [clock_ports $clock_net]
    if {"clk_scan" ni $ports} {
        return ""
    }
    set domains {}
    if {"clk_link" in $ports} { lappend domains link }
    if {"clk_host" in $ports} { lappend domains host }
    if {[llength $domains] != 1} {
        error "[$inst getName] is clocked from [join $ports {, }], not from one domain"
    }
    return [lindex $domains 0]
}

proc scan_enable_net {} {
    set net [[[ord::get_db_block] findBTerm scan_en] getNet]
    if {$net eq "NULL"} {
        error "scan_en has no net"
    }
    return $net
}

# The twin has two pins more, which dbInst swapMaster refuses, so a new instance of the same name takes over
# the old one's nets
proc replace_with_twin {block inst twin} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename ${name}_plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    return $scan_flop
}

# Each plain flop on a scanned clock takes the scan twin of its size and threshold, with SE on scan_en. The
# reset synchronizers (DFFASRHQNx1, no twin) and the controllers' own flops on the free-running clocks stay plain.
proc swap_scan_flops {} {
    global clock_port_cache
    array unset clock_port_cache
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_enable_net]
    set swapped {link 0 host 0}
    set plain 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} continue
        set domain [scan_domain $inst]
        if {$domain eq ""} {
            incr plain
            continue
        }
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [$inst getName] ($master)"
        }
        set scan_flop [replace_with_twin $block $inst $twin]
        [$scan_flop findITerm SE] connect $enable
        dict incr swapped $domain
    }
    puts "Scan swap: [dict get $swapped link] link and [dict get $swapped host] host flops, $plain left plain"
}

# Flops in chain order: one strip across x for each chain, walked along y
proc order_by_location {flops chain_count} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lsort -integer -index 2 [lrange $placed $first $last]]
        lappend chains [lmap entry $strip { lindex $entry 0 }]
    }
    return $chains
}

# A chain must not end on a synchronizer's first stage, so such flops at the tail move ahead of the last other flop
proc settle_chain_end {chain} {
    set tail {}
    while {[llength $chain] > 1 && [regexp {\.stage1_q(\$|$)} [[lindex $chain end] getName]]} {
        lappend tail [lindex $chain end]
        set chain [lrange $chain 0 end-1]
    }
    if {[regexp {\.stage1_q(\$|$)} [[lindex $chain end] getName]]} {
        error "chain holds only synchronizer first stages"
    }
    return [linsert $chain end-1 {*}$tail]
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A fresh net for the chain to drive scan_out: the port buffer's input if the port has one, else the port itself.
# The constant that drove it stays on its other loads, and a tie cell left without loads is removed.
proc scan_output_net {port bit} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set target $bterm
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set target [[$iterm getInst] findITerm A]
        }
    }
    set old_net [$target getNet]
    $target disconnect
    set net [odb::dbNet_create $block scan_out_gated_$bit]
    $target connect $net
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [[lindex [$old_net getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
        }
    }
    return [list $net [expr {$target eq $bterm}]]
}

# A port's pin position pulled into the core, where a cell that serves it can stand
proc port_location {port} {
    set block [ord::get_db_block]
    set pin [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
    return [list $x $y]
}

# scan_en fans out to every scan flop, so its port first gets a buffer of its own, and repair builds the tree
proc buffer_scan_enable {} {
    set net [scan_enable_net]
    lassign [port_location scan_en] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_en_port_buffer -net_name scan_en_buffered
}

# Chains split between the domains in proportion to their flops, each domain's flops cut into strips by
# location, and the chains matched to the scan ports from west to east. Every scan port gets a buffer, and
# scan_out is gated by scan_en, so it stays low outside shift.
proc stitch_scan_chains {chain_count} {
    global clock_port_cache
    array unset clock_port_cache
    set block [ord::get_db_block]
    set enable [scan_enable_net]
    set flops {link {} host {}}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set domain [scan_domain $inst]
        if {$domain eq ""} {
            error "scan flop [$inst getName] is not on a scanned clock"
        }
        dict lappend flops $domain $inst
    }
    set link_count [llength [dict get $flops link]]
    set host_count [llength [dict get $flops host]]
    set link_chains [expr {max(1, min($chain_count - 1, round(double($chain_count) * $link_count / ($link_count + $host_count))))}]
    set order {}
    foreach domain {link host} count [list $link_chains [expr {$chain_count - $link_chains}]] {
        foreach chain [order_by_location [dict get $flops $domain] $count] {
            set x 0
            foreach inst $chain { incr x [lindex [$inst getLocation] 0] }
            lappend order [list $chain $domain [expr {$x / [llength $chain]}]]
        }
    }
    set order [lsort -integer -index 2 $order]

    set ports_in {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend ports_in [list $bit [$box xMin]]
    }
    set ports_in [lsort -integer -index 1 $ports_in]
    if {[llength $ports_in] != $chain_count} {
        error "[llength $ports_in] scan_in ports for $chain_count chains"
    }

    set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set port_buffer BUFx4_ASAP7_75t_R
    foreach entry $order port $ports_in {
        lassign $entry chain domain
        set chain [settle_chain_end $chain]
        set bit [lindex $port 0]
        set scan_in [[$block findBTerm scan_in\[$bit\]] getNet]
        set previous $scan_in
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
        }
        if {[llength [$scan_in getITerms]] == 1} {
            lassign [port_location scan_in\[$bit\]] x y
            insert_buffer -buffer_cell $port_buffer -net [$scan_in getName] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name scan_in_buffer_$bit -net_name scan_in_buffered_$bit
        }
        lassign [scan_output_net scan_out\[$bit\] $bit] gated_net unbuffered
        set gate [odb::dbInst_create $block $and_master scan_out_gate_$bit]
        lassign [port_location scan_out\[$bit\]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $enable
        [$gate findITerm Y] connect $gated_net
        if {$unbuffered} {
            insert_buffer -buffer_cell $port_buffer -net [$gated_net getName] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name scan_out_buffer_$bit -net_name scan_out_port_$bit
        }
        puts "Scan chain $bit: $domain, [llength $chain] flops"
    }
    puts "Scan chains: $link_chains link ($link_count flops), [expr {$chain_count - $link_chains}] host ($host_count flops)"
}
