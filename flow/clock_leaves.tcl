# Clock-leaf edits shared by the clock tree stage and the clock-leaf ECO: a copy of a leaf buffer on its
# parent net, and the move of some of a leaf's sinks onto such a copy

# The net that drives a clock buffer's input
proc clock_buffer_input_net {buffer} {
    foreach input [$buffer getITerms] {
        if {[$input isInputSignal]} { return [$input getNet] }
    }
}

# A copy of a clock buffer, on the same parent net, driving a new clock net; returns the copy and its net.
# The caller places it.
proc copy_clock_buffer {buffer inst_name net_name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$buffer getMaster] $inst_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet] }
        if {[$pin isOutputSignal]} { [$copy findITerm [[$pin getMTerm] getName]] connect $net }
    }
    return [list $copy $net]
}

# The sinks of a leaf net as {iterm x y distance}, nearest to the leaf's buffer first (distances in DBU)
proc leaf_sinks {net} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found sink_x sink_y
        lappend sinks [list $iterm $sink_x $sink_y [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
    }
    return [lsort -integer -index 3 $sinks]
}

# Moves sinks (as leaf_sinks gives them) onto a copy's net and places the copy at their centre
proc move_sinks_to_copy {sinks copy copy_net} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign $sink iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $copy_net
        incr sum_x $sink_x
        incr sum_y $sink_y
    }
    $copy setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
}
