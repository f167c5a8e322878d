#!/usr/bin/env tclsh
# One flat source list from sources and file lists (.f), in order
#   file_list.tcl OUT.f ITEM...
# A list holds one path a line, from the project root, with // or # comments,
# +incdir+ and nested -f lists. A file whose name was seen before is skipped,
# so an edited copy named first stands in for the original.

set items [lassign $argv out]
if {$out eq "" || [llength $items] == 0} {
    puts stderr "usage: file_list.tcl OUT.f ITEM..."
    exit 2
}

set sources {}
set includes {}

proc add_source {path} {
    global sources
    if {![file exists $path]} {
        puts stderr "file_list: $path does not exist"
        exit 1
    }
    foreach known $sources {
        if {[file tail $known] eq [file tail $path]} return
    }
    lappend sources $path
}

proc read_list {list} {
    global includes
    set channel [open $list r]
    set lines [split [read $channel] \n]
    close $channel
    set nested 0
    foreach line $lines {
        regsub {//.*$|#.*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.*)$} $word -> dirs]} {
                foreach dir [split [string trimright $dirs +] +] {
                    if {$dir ni $includes} { lappend includes $dir }
                }
            } elseif {$word in {-f -F}} {
                set nested 1
            } elseif {$nested} {
                set nested 0
                read_list $word
            } else {
                add_source $word
            }
        }
    }
}

foreach item $items {
    if {[string match *.f $item]} {
        read_list $item
    } else {
        add_source $item
    }
}

set channel [open $out w]
foreach dir $includes {
    puts $channel "+incdir+$dir"
}
foreach path $sources {
    puts $channel $path
}
close $channel
