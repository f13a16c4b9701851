# Copy of a flat netlist in which the named output ports become wires: tclsh scripts/remove_ports.tcl NETLIST COPY PORT..

lassign $argv source copy
set ports [lrange $argv 2 end]

set handle [open $source r]
set text [read $handle]
close $handle

if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header]} {
    puts stderr "FAIL no module header in $source"
    exit 1
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$header]]
foreach port $ports {
    set index [lsearch -exact $names $port]
    if {$index < 0} {
        puts stderr "FAIL $source has no port $port"
        exit 1
    }
    set names [lreplace $names $index $index]
    set count [regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text]
    if {$count != 1} {
        puts stderr "FAIL no single output declaration of $port in $source"
        exit 1
    }
}
regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> header
set text [string replace $text {*}$header [join $names ",\n    "]]

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
