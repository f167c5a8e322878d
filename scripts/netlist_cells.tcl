#!/usr/bin/env tclsh
# Cell counts of a flat netlist by instance and Vt; fails over the SLVT share
#   netlist_cells.tcl NETLIST [MAX_SLVT_SHARE [DEPTH]]

lassign $argv netlist max_share depth
if {$netlist eq ""} {
    puts stderr "usage: netlist_cells.tcl NETLIST \[MAX_SLVT_SHARE \[DEPTH\]\]"
    exit 2
}
if {$max_share eq ""} {
    set max_share 0.25
}
if {$depth eq ""} {
    set depth 2
}

set channel [open $netlist r]
set text [read $channel]
close $channel

# Instances are 'CELL NAME (' at the start of a line; escaped names end in a blank
set total 0
set by_type [dict create]
set by_unit [dict create]
set pattern {(?n)^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(}
foreach {match cell name} [regexp -all -inline $pattern $text] {
    if {$cell in {module input output inout wire assign}} continue
    dict incr by_type $cell
    # instance path to the given depth; the last part is the cell itself
    set parts [lrange [split [string trimleft $name \\] .] 0 end-1]
    set unit [join [lrange $parts 0 $depth-1] .]
    if {$unit eq ""} {
        set unit "(top)"
    }
    regsub -all {\[\d+\]} $unit {[*]} unit
    dict incr by_unit $unit
    incr total
}
if {$total == 0} {
    puts "FAIL $netlist: no cell instances found"
    exit 1
}

set standard 0
set slvt 0
set registers 0
set buffers 0
set macros 0
dict for {cell count} $by_type {
    if {[string match *_ASAP7_75t_* $cell]} {
        incr standard $count
        if {[string match *_ASAP7_75t_SL $cell]} { incr slvt $count }
        if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { incr registers $count }
        if {[regexp {^(BUF|INV|HB|TIE)} $cell]} { incr buffers $count }
    } else {
        incr macros $count
    }
}

puts [format "%-28s %8s" "instance" "cells"]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts [format "%-28s %8d" $unit $count]
}
puts ""
puts [format "%-28s %8d" "standard cells" $standard]
puts [format "%-28s %8d" "registers" $registers]
puts [format "%-28s %8d" "buffers, inverters, ties" $buffers]
puts [format "%-28s %8d" "macros and blocks" $macros]
set share [expr {$standard ? double($slvt) / $standard : 0.0}]
puts [format "%-28s %8d (%.1f%%)" "SLVT cells" $slvt [expr {100 * $share}]]

if {$share > $max_share} {
    puts [format "FAIL SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $max_share}]]
    exit 1
}
