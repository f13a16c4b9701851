#!/usr/bin/env tclsh
# Run-time copies of the SRAM macros' Liberty for synthesis, layout and sign-off.
#
# Every internal_power group is removed and timing, capacitance and leakage are kept. Sign-off adds the
# specification's per-macro power (power.macro_mw) on top of what the Liberty states, and the kit's
# placeholder views carry about 2.7 mW of clock-pin energy per clock at our rates, so keeping those groups
# would count each macro twice (design review R10).

set usage "usage: macro_views.tcl OUT_DIR"
if {[llength $argv] != 1} {
    puts stderr $usage
    exit 2
}
set out_dir [lindex $argv 0]
set lib_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
set macros {fakeram_256x64 fakeregfile_32x46 fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

file mkdir $out_dir
foreach macro $macros {
    set source [file join $lib_dir $macro.lib]
    set handle [open $source r]
    set text [read $handle]
    close $handle

    # Cut each group from its keyword to the brace that closes it
    set kept ""
    set removed 0
    set position 0
    while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
        lassign $match start open_end
        set depth 1
        set cursor [expr {$open_end + 1}]
        while {$depth > 0} {
            if {$cursor >= [string length $text]} {
                puts stderr "$source: internal_power group at offset $start is not closed"
                exit 1
            }
            switch -- [string index $text $cursor] {
                "\{" { incr depth }
                "\}" { incr depth -1 }
            }
            incr cursor
        }
        append kept [string range $text $position [expr {$start - 1}]]
        set position $cursor
        incr removed
    }
    append kept [string range $text $position end]

    if {$removed == 0} {
        puts stderr "$source: no internal_power group found, the kit's view has changed"
        exit 1
    }
    if {[regexp {internal_power} $kept]} {
        puts stderr "$source: internal_power is still present after the cut"
        exit 1
    }
    if {![regexp {cell_leakage_power} $kept] || ![regexp {timing\s*\(} $kept]} {
        puts stderr "$source: leakage or timing was lost"
        exit 1
    }

    set target [file join $out_dir $macro.lib]
    set handle [open $target.tmp w]
    puts -nonewline $handle $kept
    close $handle
    file rename -force $target.tmp $target
    puts "$macro: removed $removed internal_power groups -> $target"
}
