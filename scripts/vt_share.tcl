# Standard cells of a netlist by threshold voltage, against the specification's SLVT share of at most a quarter

set limit 25.0
lassign $argv netlist
if {$netlist eq "" || ![file readable $netlist]} {
    puts "FAIL slvt-share: cannot read netlist '$netlist'"
    exit 1
}
set handle [open $netlist r]
set text [read $handle]
close $handle

# Taps, fill and decap are not counted
array set count {L 0 R 0 SL 0}
foreach {match master vt} [regexp -all -inline -line {^\s*([A-Za-z0-9]+_ASAP7_75t_(SL|L|R))\s+\S} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr count($vt)
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$total == 0} {
    puts "FAIL slvt-share: no standard cells found in $netlist"
    exit 1
}

foreach {vt name} {L LVT R RVT SL SLVT} {
    puts [format "%-5s %7d cells  %5.1f%%" $name $count($vt) [expr {100.0 * $count($vt) / $total}]]
}
set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit} {
    puts [format "FAIL slvt-share: %.1f%% SLVT (%d of %d cells) is over %.0f%%" $share $count(SL) $total $limit]
    exit 1
}
puts [format "PASS slvt-share: %.1f%% SLVT (%d of %d cells), at most %.0f%%" $share $count(SL) $total $limit]
