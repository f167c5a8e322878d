#!/usr/bin/env tclsh
# Fails if a Verilog or DEF netlist holds the withdrawn register file

set withdrawn fakeregfile_128x64

if {[llength $argv] == 0} {
    puts stderr "usage: check_withdrawn.tcl NETLIST..."
    exit 2
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

set failed 0
foreach path $argv {
    if {[catch {read_text $path} text]} {
        puts "FAIL $path: cannot be read ($text)"
        set failed 1
        continue
    }

    # An empty or foreign file must not pass as a clean netlist
    if {![regexp {\mmodule\M} $text] && ![regexp {\mCOMPONENTS\M} $text]} {
        puts "FAIL $path: neither a Verilog module nor DEF components"
        set failed 1
        continue
    }

    set lines [split $text \n]
    set hits [lsearch -all -regexp $lines "\\m$withdrawn\\M"]
    if {[llength $hits] > 0} {
        foreach index [lrange $hits 0 4] {
            puts "FAIL $path:[expr {$index + 1}]: [string trim [lindex $lines $index]]"
        }
        set failed 1
    } else {
        puts "ok   $path"
    }
}
exit $failed
