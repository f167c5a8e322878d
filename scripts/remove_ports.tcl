#!/usr/bin/env tclsh
# Copy of a netlist whose top no longer has the named output ports; their
# nets stay as wires
#   remove_ports.tcl IN.v OUT.v TOP PORT...

set ports [lassign $argv source target top]
if {[llength $ports] == 0} {
    puts stderr "usage: remove_ports.tcl IN.v OUT.v TOP PORT..."
    exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

# The top's header, in the plain form 'module top(a, b, c);'
if {![regexp -indices "\\mmodule\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> list_range]} {
    puts stderr "remove_ports: no header of module $top in $source"
    exit 1
}
lassign $list_range first last
set header [string range $text $first $last]
set names [lmap name [split $header ,] { string trim $name }]

# Declarations lie between this header and the next endmodule
set body_start [expr {$last + 1}]
set body_end [string first endmodule $text $body_start]
set body [string range $text $body_start $body_end-1]

foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "remove_ports: $top has no port $port in its header"
        exit 1
    }
    set names [lreplace $names $at $at]
    set pattern "(\\n\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)"
    if {[regsub $pattern $body {\1wire\2} body] != 1} {
        puts stderr "remove_ports: no output declaration of $port in $top"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 $first-1]
puts -nonewline $channel [join $names ", "]
puts -nonewline $channel [string range $text $last+1 $body_start-1]
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
