# Libraries and design for every stage

source flow/settings.tcl
file mkdir $flow_dir $report_dir

foreach file $liberty_files {
    read_liberty $file
}

# From the clock tree on, hold is repaired at the fast corner too
if {[info exists both_corners]} {
    foreach file $fast_liberty_files {
        if {$file ni $liberty_files} {
            read_liberty $file
        }
    }
}

# Layout from the stage before or a given DEF, or the synthesized netlist at the start
if {[info exists start_db]} {
    read_db $start_db
} elseif {[info exists start_def]} {
    foreach file $lef_files {
        read_lef $file
    }
    read_def $start_def
} else {
    foreach file $lef_files {
        read_lef $file
    }
    read_verilog $flow_dir/1_synth.v
    link_design $top
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Every mode at both corners, each mode from its own SDC, functional mode current. A second call reads the
# constraints again into the same scenes.
#
# The router's timer infers a clock-gating check on each controller's clock switch in shift mode, against the
# tester's scan_en budget, and would pad it with hold buffers. Without that check it carries scan_en's data
# arrival through the switch into the tree as a late clock arrival, which moves the port budgets that follow
# the mean arrival. The tester moves scan_en only while both clocks are low, and sign-off's timer infers no
# such check, so the flow leaves out both the check and the arcs from the switch's select inputs.
proc read_modes {} {
    global timing_modes liberty_files fast_liberty_files scenes_defined
    set block [ord::get_db_block]
    set switches {}
    set select_arcs {}
    foreach gate {u_link_clock.u_gate.u_icg u_host_clock.u_gate.u_icg} {
        set switch [clock_switch [$block findInst $gate]]
        lappend switches [get_cells [$switch getName]]

        # The selects are the inputs that neither clock reaches
        set clock_pins [switch_clock_pins $switch [$block findInst $gate]]
        foreach iterm [$switch getITerms] {
            if {[$iterm isOutputSignal]} { set output [[$iterm getMTerm] getName] }
        }
        foreach iterm [$switch getITerms] {
            if {[$iterm isInputSignal] && $iterm ni $clock_pins} {
                lappend select_arcs [get_cells [$switch getName]] [[$iterm getMTerm] getName] $output
            }
        }
    }

    # The scenes come first: port budgets that follow the tree look for the clock's arrivals in them
    if {![info exists scenes_defined]} {
        foreach mode $timing_modes {
            set_mode $mode
            define_scene ${mode}_slow -mode $mode -liberty $liberty_files
            define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
        }
        set scenes_defined 1
    }
    foreach mode $timing_modes {
        read_sdc -mode $mode constraints/risle_ll_$mode.sdc
        set_mode $mode
        set_disable_inferred_clock_gating $switches
        foreach {switch select output} $select_arcs {
            set_disable_timing -from $select -to $output $switch
        }
    }
    set_mode func
}

# Worst setup and hold slack of each mode and corner, in ps
proc report_scenes {file} {
    set handle [open $file w]
    puts $handle [format "%-14s %10s %10s" scene setup hold]
    foreach scene [get_scenes] {
        puts $handle [format "%-14s %10.1f %10.1f" [get_name $scene] \
                          [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                          [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    close $handle
    puts -nonewline [exec cat $file]
}

# The input port that a net comes from through buffers and inverters, or nothing
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
        }]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# The switch's inputs that carry a clock: those on its gate's output and those that clk_scan reaches
proc switch_clock_pins {switch gate} {
    set gated_net [[$gate findITerm GCLK] getNet]
    lmap iterm [$switch getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getNet] ne $gated_net && [source_port [$iterm getNet]] ne "clk_scan"} continue
        set iterm
    }
}

# A clock controller's switch between scan clock and gated clock: the one cell that its gate's output feeds
proc clock_switch {gate} {
    set loads [lsort -unique [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
    }]]
    if {[llength $loads] != 1} {
        error "[$gate getName] feeds [llength $loads] cells, not one clock switch"
    }
    return [lindex $loads 0]
}

# Clock arrival at every register and macro clock pin of each fast domain's tree, by mode and corner: insertion
# from the port, skew, and how far the port registers lie from the mean. The controllers' own flops run on the
# port clock ahead of the gate and are left out.
proc report_domain_clocks {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    puts $handle [format "%-8s %-14s %6s %8s %8s %8s %8s %10s" clock scene pins min mean max skew "port off"]
    foreach {clock gate} {clk_link u_link_clock.u_gate.u_icg clk_host u_host_clock.u_gate.u_icg} {
        set switch [[clock_switch [$block findInst $gate]] getName]
        set controller [lindex [split $gate .] 0]
        set pins {}
        foreach pin [all_registers -clock_pins] {
            set name [get_full_name $pin]
            if {[string match $controller.* $name]} continue
            lappend pins $pin
        }
        # Port registers: those that a port reaches, or that drive one, through buffers alone
        set port_registers {}
        foreach port [concat [all_inputs] [all_outputs]] {
            set net [[$block findBTerm [get_name $port]] getNet]
            for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
                set next "NULL"
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^S?DF} $master]} {
                        dict set port_registers [string map {\\ {}} [$inst getName]]/CLK 1
                    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                        if {[$iterm isInputSignal]} {
                            foreach out [$inst getITerms] { if {[$out isOutputSignal]} { set next [$out getNet] } }
                        } else {
                            foreach in [$inst getITerms] { if {[$in isInputSignal]} { set next [$in getNet] } }
                        }
                    }
                }
                set net $next
            }
        }
        foreach scene {func_slow func_fast capture_slow capture_fast} {
            set arrivals {}
            foreach pin $pins {
                with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
                if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
                }
            }
            if {![dict size $arrivals]} continue
            set values [dict values $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set port_off 0.0
            dict for {name arrival} $arrivals {
                if {[dict exists $port_registers $name]} {
                    set port_off [expr {max($port_off, abs($arrival - $mean))}]
                }
            }
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $handle [format "%-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $scene [llength $values] \
                              $low $mean $high [expr {$high - $low}] $port_off]
        }
    }
    close $handle
    puts -nonewline [exec cat $file]
}

# Ends an incremental global route in which the given nets are routed again: their wires go first
proc reroute_nets {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [llength $nets] nets routed again"
    global_route -end_incremental
}

# Electrical violations, scenes, worst endpoints and paths, and total slack of a routed stage, as PREFIX_*.rpt
proc report_routed_stage {prefix} {
    global report_dir
    report_check_types -max_slew -violators > $report_dir/${prefix}_electrical.rpt
    report_check_types -max_capacitance -violators >> $report_dir/${prefix}_electrical.rpt
    report_check_types -max_fanout -violators >> $report_dir/${prefix}_electrical.rpt
    report_scenes $report_dir/${prefix}_scenes.rpt
    report_checks -path_delay max -group_path_count 5 -format end > $report_dir/${prefix}_endpoints.rpt
    report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/${prefix}_endpoints.rpt
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/${prefix}_worst.rpt
    report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/${prefix}_worst.rpt
    report_tns > $report_dir/${prefix}_slack.rpt
    report_tns -min >> $report_dir/${prefix}_slack.rpt
    report_design_area >> $report_dir/${prefix}_slack.rpt
}

# The final database, DEF, netlist, parasitics per corner, constraints per mode and reports, into a folder
proc write_final_files {dir} {
    global filler_cells tap_cell platform_dir timing_modes report_dir
    write_db $dir/6_final.odb
    write_def $dir/6_final.def
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $dir/6_final.v

    # ASAP7 has one set of extraction rules, so the slow and the fast corner get the same parasitics
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner {slow fast} {
        write_spef $dir/6_final_$corner.spef
    }
    read_spef $dir/6_final_slow.spef

    foreach mode $timing_modes {
        write_sdc -mode $mode $dir/6_final_$mode.sdc
    }

    report_routed_stage 6_final
    report_domain_clocks $report_dir/6_final_clock.rpt
    report_cell_usage > $report_dir/6_final_cells.rpt
}
